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

Timing figures below come from the release run of commit 344cf13 (`make -j4 pnr-seeds`,
`runs/2026-12-22-i-release`), whose RTL, constraints and place-and-route flow are those
of this README. The long, rate, coverage and gate-level results are from commit b59d19c,
which has the same RTL (`runs/2026-12-22-j-signoff`), unless another commit is named. The
layout uses no ECO script or patch. `.ci/run` (`make test`) passed in 17 minutes on a
clean clone of commit 906e299, which has the same RTL.

Met:

- Every unit of the requirements is built at full size: four slice captures with DELAYF
  training, four lookups and histograms, four correction FIRs, the combiner and cascade at
  all ten ratios, two triggers with the combiner, the acquisition manager with the SDRAM
  controller, the host port and register bus, stage CRCs, SPI and housekeeping.
- The pinout is frozen and checked against the Trellis database (`make pins-check`).
- The release run meets every check of the routed summary on the committed seed 1 and on
  seeds 2 and 3: clk_dsp 102.47, 101.68 and 103.87 MHz against 100, clk_mem 132.94, 149.14
  and 143.04 MHz against 125, clk_usb 134.95 to 141.08 MHz against 100, the slice clocks
  149.01 to 176.74 MHz, each clock timed at its stated rate and each PLL output at its
  clock's rate, no hold violation, every crossing within its bound (worst 7.32 ns), the
  usb_clk pin toggle in 1.05 to 1.06 ns against 8 ns, and the bridge clock phase in -1.30
  to -0.54 ns against -1.70 to -0.30 ns. The bitstream packs: 54,185 logic cells (65 %),
  52,797 flip-flops, 106 block RAMs and 97 multipliers.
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
- At the start of a segment, after a flush and across a HOLD gap, a trigger is judged
  against the segment of its timestamp wherever it reaches the record engine, and one
  whose j_first lies at or after the segment's first output takes its whole record
  (acquisition chapter, Record engine).
  The long cases `flush_trigger_start`, `gap_trigger_start`, `gap_close_held` and
  `gap_trigger_start_external` and the acquisition unit tests `flush_trigger_start`,
  `gap_trigger_start`, `trigger_at_jump`, `gap_close_held` and `arm_before_output` fail on
  commit e69c650 and pass now; `short_segment` failed on the first form of the change.
- 49 of the 50 long top-level cases pass (`make tb-full`); `flush_trigger_end` is a
  listed miss (F56).
- Line coverage of the RTL by the short and long cases is 94.5 % against 90 %, and the
  short cases `stage_crcs` and `r8` pass on the synthesized netlist (`make gate-smoke`).
- R = 8 acquisition with live readout at 125.00 MB/s (124.74 MB/s with short bridge
  bursts), with every word equal to the model's. Readout after the stop reaches
  201.13 MB/s with TXE_N high on any clock with probability 0.33, as the host port chapter
  allows (`readout_any_stall`), and 250.42 MB/s against the bridge model's random stalls.

Open (details and reasons in `doc/known_issues.rst`):

- Seed 4 of the release run misses clk_dsp at 94.02 MHz against 100, on the suspect
  walk's path into the directory's block RAM address. The clk_dsp margin of the passing
  seeds is 1.7 to 3.9 %, set by the record engine's take and emit decisions, so a change
  of the netlist can move a seed below 100 MHz (T1). The first run of the change (commit
  b432e10) met seeds 2 and 4 only (`runs/2026-12-22-h-segment-rule`).
- Readout after the stop reaches 199.98 MB/s against 200 with a bridge that takes a word
  on exactly half of the clocks, which cannot carry 200 MB/s of data once the packet
  headers are counted (`readout_half_open`, a listed miss, B9). Against stalls of any
  length at a third of the clocks it passes by 0.6 % (F35).
- Out of context the acquisition manager misses the one-third margin on clk_mem and
  clk_dsp (commit b59d19c, seeds 1 and 2: clk_mem 136.20 and 136.80 MHz against 166,
  clk_dsp 82.39 and 104.60 MHz against 133), the host port misses it on clk_usb on two of
  three seeds (T12), and capture passes on seed 2 only (T4, T10, B10).
- At the end of a segment at a flush the model is not exact: a trigger unit event less than
  105 samples before the flush point is dropped without a count, unit triggers up to 248
  samples before it take records that the model does not give, and the valid length of a
  record open at the flush is two or three outputs short of the last output presented
  (`flush_trigger_end`, F56). An external trigger meets the segment rule only for
  EXT_OFFSET from about -376 to +172 samples (F55). The overrange marks of a segment
  whose first valid run is too short to reach the cascade's last stage are not cleared
  (F45). A REALIGN during a SYNC probe can measure D at the probe's step (F51).
- Units over the requirements' size estimates: capture, stage CRCs and acquisition (B1).
- Only two cases have run on the gate-level netlist (F11), and the rate runs use one
  stimulus, one host seed and R = 8 (F37).
- The min/max envelope mode of the cascade at ratios of 16 and above is not built (P1).
