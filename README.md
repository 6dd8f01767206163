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
the top-level testbench's short cases against the model, the planted-fault table, and
synthesis (Yosys `synth_ecp5`) and packing (`nextpnr-ecp5 --pack-only`) of the whole
design. `.ci/run` installs the Debian packages it uses (python3-numpy, python3-scipy,
python3-pytest, python3-docutils) and runs the Python parts with `/usr/bin/python3`.

Outside CI:

    make pnr            # release place and route at the committed seed (1), no allow-fail
    make -j4 pnr-seeds  # release runs, seeds 1 to 4 side by side; the committed seed
                        # and one other must meet every clock, hold and crossing
    make pnr-diagnostic PNR_SEED=3   # writes a routed run and its summary with clocks missed
    make tb-full        # the long top-level cases
    make tb-rates       # full-length rate runs in Verilator (about 50 minutes)
    make model          # Murphi models of the record-ring protocol (needs rumur)
    make dsp-ooc acq-ooc host-ooc units-ooc capture-ooc   # out-of-context timing per unit
    make coverage       # line coverage of the RTL by the short and long cases
    make gate-smoke     # two short cases on the synthesized netlist

`build/` holds every output and may be a link to a cache folder; nothing in it is
committed. Flow stages rerun only when the content of their inputs changes.

## Status

Timing figures below come from the release run of commit ec1717c (`make -j4 pnr-seeds`,
`runs/2026-12-21-p-release`), whose RTL, constraints and flow are those of this README.
Test results are from `make test` on commit ca1191e, which has the same RTL, and from
`make tb-full` and `make tb-rates` on commit ec1717c, unless another commit is named.

Met:

- Every unit of the requirements is built at full size: four slice captures with DELAYF
  training, four lookups and histograms, four correction FIRs, the combiner and cascade at
  all ten ratios, two triggers with the combiner, the acquisition manager with the SDRAM
  controller, the host port and register bus, stage CRCs, SPI and housekeeping.
- The pinout is frozen and checked against the Trellis database (`make pins-check`).
- Every clock, hold and crossing is met on all four seeds of the release run: clk_dsp
  104.29, 100.22, 100.68 and 110.44 MHz against 100, clk_mem 142.55 to 149.12 MHz against
  125, clk_usb 114.60 to 120.12 MHz against 100, the slice clocks 151.08 to 177.65 MHz,
  no hold violation, every crossing within its bound (worst 7.15 ns), the usb_clk pin
  toggle in 0.91 to 1.09 ns against 8 ns, and the bridge clock phase inside its budget.
  The bitstream packs: 51,898 logic cells (62 %), 51,036 flip-flops, 106 block RAMs and
  97 multipliers.
- The model meets the filter targets: alias rejection at least 91.0 dB at every ratio from
  the coefficients and at least 90.15 dB measured through the bit-exact cascade with its
  rounding, passband ripple within 0.0004 dB, interleave spurs at least 70 dB below the
  carrier after correction up to 300 MHz for the stated case (`doc/results`).
- The record-ring protocol is model-checked (6.96 million states, no error).
- Every short top-level case of CI matches the model bit for bit: records at R = 8, 16 and
  4,096, a ratio change, two slice clock phases, drift, overrange flags, bridge stalls and
  stall bursts, a slice clock stop, a slip, a failed training, each domain reset alone,
  and a REALIGN into running numbering (`make tb-sim`, 20 cases).
- All 29 long top-level cases pass, with no listed miss (`make tb-full`).
- Line coverage of the RTL by the short and long cases is 93.3 % against 90 % (commit
  0f164e0), and the short cases `stage_crcs` and `r8` pass on the synthesized netlist
  (commit c573377, `runs/2026-12-21-o-gate-smoke`).
- R = 8 acquisition with live readout at 124.54 MB/s (124.74 MB/s with short bridge
  bursts), with every word equal to the model's, and readout after the stop at
  242.72 MB/s against the bridge model's random stalls (`make tb-rates` on commit ec1717c,
  `runs/2026-12-21-q-rates`).

Open (details and reasons in `doc/known_issues.rst`):

- The clk_dsp margin is thin: seed 2 has 0.02 ns of slack, so a change of the netlist can
  move a seed below 100 MHz (T1).
- Readout after the stop reaches 199.56 MB/s against 200 with a bridge that takes a word
  on exactly half of the clocks, which cannot carry 200 MB/s of data once the packet
  headers are counted (`readout_half_open`, a listed miss, B9).
- Out of context the acquisition manager misses the one-third margin on clk_mem and
  clk_dsp (commit ec1717c: 132.73 and 123.29 MHz against 166, 116.59 and 118.79 MHz
  against 133), and capture passes at 133 MHz only narrowly (T4, T10, B10).
- Units over the requirements' size estimates: capture, stage CRCs and acquisition (B1).
- Only two cases have run on the gate-level netlist (F11), and the rate runs use one
  stimulus, one host seed and R = 8 (F37).
- The min/max envelope mode of the cascade at ratios of 16 and above is not built (P1).
