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
    make pnr-seeds      # release runs, seeds 1 to 4 side by side
    make pnr-diagnostic PNR_SEED=3   # writes a routed run and its summary with clocks missed
    make tb-full        # the long top-level cases
    make model          # Murphi models of the record-ring protocol (needs rumur)
    make dsp-ooc acq-ooc host-ooc units-ooc capture-ooc   # out-of-context timing per unit

`build/` holds every output and may be a link to a cache folder; nothing in it is
committed. Flow stages rerun only when the content of their inputs changes.

## Status

Timing figures below come from the netlist of commit 10c9c73, placed and routed in
`runs/2026-12-21-e-fifo-flags`, unless another commit is named.

Met:

- Every unit of the requirements is built at full size: four slice captures with DELAYF
  training, four lookups and histograms, four correction FIRs, the combiner and cascade at
  all ten ratios, two triggers with the combiner, the acquisition manager with the SDRAM
  controller, the host port and register bus, stage CRCs, SPI and housekeeping.
- The pinout is frozen and checked against the Trellis database (`make pins-check`).
- The model meets the filter targets: alias rejection at least 91.0 dB at every ratio,
  passband ripple within 0.0004 dB, interleave spurs at least 70 dB below the carrier
  after correction up to 300 MHz for the stated case (`doc/results`).
- The record-ring protocol is model-checked (6.96 million states, no error).
- Of the top-level testbench's 19 short cases, 17 match the model bit for bit, including
  records at R = 8, 16 and 4,096, a ratio change, two slice clock phase and drift
  settings, the records' overrange flags, bridge stalls, slice faults and each domain
  reset (`make tb-sim`, commit of this README). `short_stall_bursts` and
  `short_train_fail` are listed misses.
- The whole design synthesizes (hierarchy kept), places and routes, and its bitstream packs:
  56,818 logic cells (68 %), 49,091 flip-flops, 106 block RAMs and 97 multipliers. Every
  promoted clock except the bridge PLL feedback is on a global clock, every clock crossing
  is within its bound, and nextpnr reported no hold violation (seeds 1 and 3).
- The four slice clocks meet 100 MHz routed on both seeds (129.6 to 173.9 MHz), and clk_mem
  meets 125 MHz on seed 3 (125.63 MHz; 126.49 MHz on seed 3 of commit a90f60e).

Open (details and reasons in `doc/known_issues.rst`):

- Timing is not closed. Routed, clk_dsp reaches 77.75 and 79.67 MHz against 100, clk_mem
  123.81 and 125.63 MHz against 125, and clk_usb 94.76 and 95.63 MHz against 100 (seeds 1
  and 3, diagnostic runs with `--timing-allow-fail`, router1). Commit a90f60e reached
  clk_usb 102.35 MHz on seed 1. No release run has been made. router2 does not converge
  on the image.
- Out of context, capture clk_dsp (114.4 MHz) and the acquisition manager (clk_mem 148.70
  and 133.17 MHz against 166 on seeds 1 and 2) miss the one-third margin target.
- Of the 18 long top-level cases (`make tb-full`, commit 6963f7b) 8 pass and 10 fail:
  bridge clock stop, slip, SYNC window, histogram, repeated CRC windows, memory reset and
  each reset alone (the memory resets on an SDRAM row left open through the wait). They
  are not in CI. Since the memory reset rework `memory_reset`, `reset_memory` and
  `usb_reset_pad` pass.
- Coverage, the gate-level smoke test, long Verilator runs and I/O timing against the
  interface budgets have not been run.
