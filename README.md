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
    make tb-rates       # full-length rate runs in Verilator (about 50 minutes)
    make model          # Murphi models of the record-ring protocol (needs rumur)
    make dsp-ooc acq-ooc host-ooc units-ooc capture-ooc   # out-of-context timing per unit

`build/` holds every output and may be a link to a cache folder; nothing in it is
committed. Flow stages rerun only when the content of their inputs changes.

## Status

Timing figures below come from place-and-route runs of commit e5ba1fd, whose RTL is that
of this README (`runs/2026-12-21-i-read-copies`, DSP regions only, router1), and of
commit 77d0e2b on four seeds (`runs/2026-12-21-h-four-seeds`). Test results are from
`make test` on commit e5ba1fd and from `make tb-selftest tb-sim doc-check` on commit
20c513f, which changes only the testbench and documents, unless another commit is named.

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
- The record-ring protocol is model-checked (6.96 million states, no error).
- Every short top-level case of CI matches the model bit for bit: records at R = 8, 16 and
  4,096, a ratio change, two slice clock phases, drift, overrange flags, bridge stalls and
  stall bursts, a slice clock stop, a slip, a failed training, and each domain reset alone
  (`make tb-sim`, 19 cases).
- Routed on every seed run: clk_mem 127.62 to 149.57 MHz against 125 and clk_usb 110.31
  to 124.19 MHz against 100 (commit e5ba1fd, seeds 2 and 4; commit 77d0e2b, seeds 1 to
  4), the four slice clocks 153.82 to 175.87 MHz, no hold violation reported, every clock
  crossing within its bound, the usb_clk pin toggle within 1.08 ns of its 8 ns, and the
  bridge clock phase inside its budget. The bitstream packs: 51,442 logic cells (62 %),
  49,629 flip-flops, 106 block RAMs and 97 multipliers (commit e5ba1fd).
- R = 8 acquisition with 2.79 ms of live readout at 123.74 MB/s, at the real refresh
  interval, with every word equal to the model's (`make tb-rates`,
  `runs/2026-12-21-f-rates`).

Open (details and reasons in `doc/known_issues.rst`):

- clk_dsp is not met: 94.61 and 90.52 MHz on seeds 2 and 4 of commit e5ba1fd (seeds 1
  and 3 had not finished routing when this was written), and 92.67, 91.35, 94.30 and
  96.81 MHz on seeds 1 to 4 of commit 77d0e2b, against 100. Every seed is limited by the
  correction unit's register read pick (T1). The release target `make pnr-seeds`
  therefore fails; the seeds were run with `make pnr-diagnostic`.
- Readout after the stop reaches 242.72 MB/s against the bridge model's random stalls
  (commit aa896a9, `runs/2026-12-21-m-bridge-writer`), but 199.56 MB/s against 200 with a
  bridge that takes a word on exactly half of the clocks, which cannot carry 200 MB/s of
  data once the packet headers are counted (B9).
- Of the long top-level cases (`make tb-full`, commit e057463) 23 passed, 2 were listed
  misses (`suspect_after_readout`, `trigger_ratios`) and 4 failed on testbench faults
  that came with the capture check launches. `slip`, `sync_window` and `suspect_in_ring`
  pass on commit 3ac8361, run one by one, `crc_repeat` on commit 6a2f3ae with a window
  period of two tick periods (F1), `suspect_after_readout` on commit 3370168 (F26) and
  `trigger_ratios` on commit fc4eead (F27). The whole set was not run again.
- Out of context the acquisition manager misses the one-third margin on clk_mem (147.23
  and 144.63 MHz against 166) and, since the arming bound of commit fc4eead, on clk_dsp
  (114.96 and 110.16 MHz against 133), and capture passes at 133 MHz only narrowly (T4,
  T10, F27, B10).
- Units over the requirements' size estimates: capture, stage CRCs and acquisition (B1).
- The testbench covers 93.3 % of the RTL lines with the short and full sets, 88.3 % with
  the short set alone, and two short cases pass on the synthesized netlist (F11).
