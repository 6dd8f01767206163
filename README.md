# ellesmere-dec

Production FPGA image of the four-slice, 800 MS/s, 16-bit digitizer on an LFE5U-85F,
speed grade 7, CABGA554. The image captures four converters over 36 LVDS pairs, corrects
and merges the slices into one 800 MS/s stream, decimates it by a power of two from 8 to
4,096, triggers at full rate, keeps records in SDRAM and streams them over a 32-bit USB
FIFO bridge. The reference manual is in `doc/` (start at `doc/index.rst`); the known-issues
list is `doc/known_issues.rst`.

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit and the top level (`rtl/top/ellesmere_top.sv`); `rtl/prim` holds simulation models of the ECP5 primitives |
| `constraints/ellesmere.lpf` | frozen pinout with I/O standards and clock frequencies |
| `model/` | bit-exact Python model (`model/ellesmere`), half-band design, Murphi models of the record ring (`model/ring`) |
| `tests/` | model tests, unit testbenches, the top-level testbench (`tests/tb`), flow-script tests, planted faults |
| `flow/`, `mk/`, `scripts/` | synthesis and place-and-route scripts, make fragments, checks |
| `runs/` | records of the place-and-route runs |

## Build and test

The test command, which CI runs through `.ci/run`:

    make test

It runs the model tests and generated-file checks, the pin check and pin probe, the manual
check, Verilator lint of the whole design, every unit testbench with its planted faults,
the top-level testbench's short cases against the model, the planted-fault table, the
Murphi models of the record ring with their planted bugs (`make model`), and synthesis
(Yosys `synth_ecp5`) and packing (`nextpnr-ecp5 --pack-only`) of the whole design.
`.ci/run` installs the Debian packages it uses (python3-numpy, python3-scipy,
python3-pytest, python3-docutils, rumur) and runs the Python parts with `/usr/bin/python3`.

Outside CI:

    make pnr            # release place and route at the committed seed (1), no allow-fail
    make -j4 pnr-seeds  # release runs, seeds 1 to 4 side by side; the committed seed
                        # and one other must meet every check of the routed summary
    make pnr-diagnostic PNR_SEED=3   # writes a routed run and its summary with clocks missed
    make tb-full        # the long top-level cases
    make tb-rates       # full-length rate runs in Verilator (about 50 minutes)
    make dsp-ooc acq-ooc host-ooc units-ooc capture-ooc   # out-of-context timing per unit
    make coverage       # line coverage of the RTL by the short and long cases
    make gate-smoke     # two short cases on the synthesized netlist

`build/` holds every output and may be a link to a cache folder; nothing in it is
committed. Flow stages rerun only when the content of their inputs changes.

## Status

The RTL of this README is that of commit a8d9e38, which mends the segment rule for
triggers that reach the record engine after the end of their segment. Its release run
(`make -j4 pnr-seeds`, `runs/2026-12-25-b-release`) misses clk_dsp on every seed, so the
image of this RTL is not closed (T1). The last release run that met every check is that of
commit 4dc46bd (`runs/2026-12-23-b-release`), whose RTL lacks the mend, and the timing
figures marked as its own below come from it. The short, long, rate and coverage results
and the gate-level smoke test are from commit a8d9e38 (`runs/2026-12-25-c-signoff`). No
ECO script or patch exists. `.ci/run` (`make test`) passed in 21 minutes on a clean clone
of commit f775869, which has the same RTL and tests.

Met:

- Every unit of the requirements is built at full size: four slice captures with DELAYF
  training, four lookups and histograms, four correction FIRs, the combiner and cascade at
  all ten ratios, two triggers with the combiner, the acquisition manager with the SDRAM
  controller, the host port and register bus, stage CRCs, SPI and housekeeping.
- The pinout is frozen and checked against the Trellis database (`make pins-check`).
- The model meets the filter targets: alias rejection at least 91.0 dB at every ratio from
  the coefficients and at least 90.15 dB measured through the bit-exact cascade with its
  rounding, passband ripple within 0.0004 dB, interleave spurs at least 70 dB below the
  carrier after correction up to 300 MHz for the stated case (`doc/results`).
- The record-ring protocol and the controller pipeline are model-checked (6.96 million
  and 0.55 million states, no error), and their three planted bugs are reported
  (`make model`, in CI).
- Every short top-level case of CI matches the model bit for bit: records at R = 8, 16 and
  4,096, a ratio change, two slice clock phases, drift, overrange flags, bridge stalls and
  stall bursts, a slice clock stop, a slip, a failed training, each domain reset alone,
  and a REALIGN into running numbering (`make tb-sim`, 20 cases).
- Every trigger is judged against the segment of its timestamp wherever and whenever it
  reaches the record engine, for every EXT_OFFSET. While the engine waits, a gap or a
  flush no longer starts the region again: the next segment's words follow the words
  before it, and the engine keeps the ended segment (its end, ratio, bound, last output,
  words and fault), so a trigger of it that comes after the end takes the record that it
  would have taken before, truncated or with the fault flag, with the valid length
  min(PRE + POST, L + 1 - j_first). It is dropped only when its first word has been
  overwritten, as in a running segment, and counted in LATE_TRIGGERS. A trigger accepted
  before an end whose timestamp lies beyond it is withdrawn there, the combiner gets its
  holdoff back, and the trigger is judged again. External edges seen before a REALIGN keep
  the old numbering's timestamp (acquisition chapter, Triggers after the end of their
  segment; trigger registers, External trigger). The system model places the words in the
  same way. The long cases `gap_trigger_end_external` (EXT_OFFSET -400, -376, +200 and
  +240 at a HOLD gap), `flush_trigger_end_external` (-200 at a host flush) and
  `realign_trigger_end` (edges up to the REALIGN) fail on commit 1cf92ca and pass now, as
  do the acquisition unit tests `gap_trigger_late`, `flush_trigger_late`,
  `fault_trigger_late`, `ratio_trigger_late`, `late_bound_after_end`, `layout_after_gap`,
  `layout_after_flush`, `next_region_after_late`, `early_gap_ignored`,
  `early_flush_ignored` and `two_ends_late`, the trigger unit test of edges around a
  REALIGN and two model tests of the word placement.
- All 53 long top-level cases pass (`make tb-full`).
- Line coverage of the RTL by the short and long cases is 94.5 % of 5,922 lines against
  90 %, and the short cases `stage_crcs` and `r8` pass on the synthesized netlist
  (`make gate-smoke`).
- R = 8 acquisition with live readout at 125.00 MB/s (124.74 MB/s with short bridge
  bursts), with every word equal to the model's. Readout after the stop reaches
  201.13 MB/s with TXE_N high on any clock with probability 0.33, as the host port chapter
  allows (`readout_any_stall`), and 250.42 MB/s against the bridge model's random stalls.

Open (details and reasons in `doc/known_issues.rst`):

- The release run of commit a8d9e38 misses clk_dsp on every seed, at 83.16, 81.67, 78.33
  and 84.70 MHz on seeds 1 to 4 against 100, on the record engine's decisions from the
  ring's down flag through the end and withdrawal tests (T1). Out of context `acq_record`
  reaches 110.45 to 121.83 MHz against 121.74 to 130.06 MHz before the mend, and the whole
  image takes back more of it. Its other clocks are met (clk_mem 136.05 to 146.31 MHz
  against 125, clk_usb 135.35 to 150.51 MHz against 100, slice clocks 125.11 to
  182.12 MHz), with 58,309 logic cells (69 %) and 55,290 flip-flops. With clk_dsp missed
  no seed has a summary, crossing table or bitstream. The release run of commit 4dc46bd,
  without the mend, met every check of the routed summary on the committed seed 1 and on
  seeds 2 and 4: clk_dsp 104.82, 105.66 and 101.70 MHz against 100, clk_mem 136.65, 133.40
  and 145.69 MHz against 125, clk_usb 138.26 to 146.86 MHz against 100, no hold violation,
  every crossing within its bound, and the bitstream packed with 54,477 logic cells
  (65 %), 52,992 flip-flops, 106 block RAMs and 97 multipliers.
- Readout after the stop reaches 199.98 MB/s against 200 with a bridge that takes a word
  on exactly half of the clocks, which cannot carry 200 MB/s of data once the packet
  headers are counted (`readout_half_open`, a listed miss, B9). Against stalls of any
  length at a third of the clocks it passes by 0.6 % (F35).
- Out of context the acquisition manager misses the one-third margin on clk_mem and
  clk_dsp (commit a8d9e38, `make acq-ooc`, seeds 1 to 3: clk_mem 128.98 to 136.80 MHz
  against 166, clk_dsp 103.67, 107.07 and 109.33 MHz against 133, below the 116.59 and
  118.79 MHz of seeds 1 and 2 on commit ec1717c, `acq_record` alone 110.45 to
  121.83 MHz), the host port misses it on clk_usb on two of three seeds (T12), and capture
  passes on seed 2 only (T4, T10, B10).
- The engine keeps only the segment before the latest end, so a trigger of an earlier
  segment, or one of the ended segment after a record of a later segment, is counted
  late where the model gives it a record (F58). A withdrawn record blocked the engine
  until the end, and one slot holds a trigger that passes the pipeline again (F59).
  After a record of an ended segment the outputs from the next region's arming output to
  its first written output are not in the region (F60). Two faults within the 25 clocks
  of a held flush take the last fault's slices and good_ts, and only unit tests run
  triggers at the end of a segment at a fault (F57). The overrange marks of a segment
  whose first valid run is too short to reach the cascade's last stage are not cleared
  (F45). A REALIGN during a SYNC probe can measure D at the probe's step (F51).
- Units over the requirements' size estimates: capture, stage CRCs and acquisition (B1).
- Only two cases have run on the gate-level netlist (F11), and the rate runs use one
  stimulus, one host seed and R = 8 (F37).
- The min/max envelope mode of the cascade at ratios of 16 and above is not built (P1).
