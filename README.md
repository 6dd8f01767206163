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

Timing figures below come from the release run of commit 7491408 (`make -j4 pnr-seeds`,
`runs/2026-12-22-f-release`), whose RTL, constraints and place-and-route flow are those
of this README. The long, rate, coverage and gate-level results are from the same commit
(`runs/2026-12-22-g-signoff`), unless another commit is named. The layout uses no ECO
script or patch. `.ci/run` (`make test`) passed in 15 minutes on a clean clone of commit
c3ff78f, which has the same RTL.

Met:

- Every unit of the requirements is built at full size: four slice captures with DELAYF
  training, four lookups and histograms, four correction FIRs, the combiner and cascade at
  all ten ratios, two triggers with the combiner, the acquisition manager with the SDRAM
  controller, the host port and register bus, stage CRCs, SPI and housekeeping.
- The pinout is frozen and checked against the Trellis database (`make pins-check`).
- The release run meets every check of the routed summary on the committed seed 1 and on
  seeds 2 and 3: clk_dsp 101.82, 103.22 and 101.62 MHz against 100, clk_mem 145.67, 141.80
  and 134.37 MHz against 125, clk_usb 134.83 to 142.19 MHz against 100, the slice clocks
  139.37 to 176.83 MHz, each clock timed at its stated rate and each PLL output at its
  clock's rate, no hold violation, every crossing within its bound (worst 7.10 ns), the
  usb_clk pin toggle in 0.91 to 1.08 ns against 8 ns, and the bridge clock phase in -1.26
  to -0.75 ns against -1.70 to -0.30 ns. The bitstream packs: 53,198 logic cells (64 %),
  51,979 flip-flops, 106 block RAMs and 97 multipliers.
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
- All 45 long top-level cases pass, with no listed miss (`make tb-full`), among them a
  slip whose SYNC probe must not repeat after the slice rejoins (`probe_rejoin`,
  `probe_rejoin_stop`), overrange flags across a HOLD gap (`overrange_across_gap`) and
  triggers inside a HOLD gap (`trigger_in_gap`), each of which fails on commit 6dfc957.
- Line coverage of the RTL by the short and long cases is 94.0 % against 90 %, and the
  short cases `stage_crcs` and `r8` pass on the synthesized netlist (`make gate-smoke`).
- R = 8 acquisition with live readout at 125.00 MB/s (124.74 MB/s with short bridge
  bursts), with every word equal to the model's. Readout after the stop reaches
  201.13 MB/s with TXE_N high on any clock with probability 0.33, as the host port chapter
  allows (`readout_any_stall`), and 250.42 MB/s against the bridge model's random stalls.

Open (details and reasons in `doc/known_issues.rst`):

- Seed 4 of the release run misses clk_dsp at 95.32 MHz against 100, on the record
  engine's path from the gap flag of the first output after a HOLD gap into the trigger
  acceptance. The clk_dsp margin of the passing seeds is 1.6 to 3.2 %, so a change of the
  netlist can move a seed below 100 MHz (T1). The run before the readout FIFO's reset copy
  (commit be31e2b) met seeds 2 and 4 only (`runs/2026-12-22-e-probe-gap-release`).
- Readout after the stop reaches 199.98 MB/s against 200 with a bridge that takes a word
  on exactly half of the clocks, which cannot carry 200 MB/s of data once the packet
  headers are counted (`readout_half_open`, a listed miss, B9). Against stalls of any
  length at a third of the clocks it passes by 0.6 % (F35).
- Out of context the acquisition manager misses the one-third margin on clk_mem and
  clk_dsp (commit 1fd23fa: 139.84 and 138.60 MHz against 166; commit 95d9de8: clk_dsp
  114.85 to 132.31 MHz against 133), the host port misses it on clk_usb on two of three
  seeds (T12), and capture passes on seed 2 only (T4, T10, B10).
- After a HOLD gap, triggers in the four clocks before the first output and in the 19 to 22
  clocks of a record's close at the gap are dropped without a count, and the model is not
  exact for triggers in a stated band after the gap (F44). The overrange marks of a segment
  whose first valid run is too short to reach the cascade's last stage are not cleared
  (F45). A REALIGN during a SYNC probe can measure D at the probe's step (F51).
- Units over the requirements' size estimates: capture, stage CRCs and acquisition (B1).
- Only two cases have run on the gate-level netlist (F11), and the rate runs use one
  stimulus, one host seed and R = 8 (F37).
- The min/max envelope mode of the cascade at ratios of 16 and above is not built (P1).
