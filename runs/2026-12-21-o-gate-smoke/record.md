# Commits 0f164e0 and c573377, gate-level smoke test: the lookup tables read wrong in the DP16KD model

The netlist of `make rtl-synth` (hierarchy kept, 31,702 LUT4, 8,093 CCU2C, 50,605
TRELLIS_FF, 106 DP16KD, 97 MULT18X18D) was written as Verilog by Yosys 0.69 and built into
the top-level testbench with Verilator 5.046, as `make gate-smoke` does. The RTL sources
are the same in both commits, so both runs simulate the same netlist.

## Failure

On commit 0f164e0, `stage_crcs` ran to its end on the netlist (198 µs simulated, 98 s of
wall time at 2.07 µs/s with the C++ built at -Os) and the runner reported

```
FAIL stage_crcs (97 s)
    lookup CRC 0x48aba1b6, model 0x7c73445c
    correction CRC 0x82dcb520, model 0x6c2e9b74
    cascade CRC 0xd6036642, model 0xc743a2a9
```

The capture CRC matched the model, so the slices, their training and alignment worked on
the netlist, and every stage from the lookup on was wrong.

## Cause and fix

Yosys maps each 16,384 by 16 lookup table to sixteen DP16KD with 1-bit ports, and writes
the identity contents into INITVAL with 16 data bits in each 18-bit word, at bits 0 to 7
and 9 to 16. In the netlist, bit 10 of the first lookup (address bit 8) has INITVAL_01
equal to `1feff` in every 20-bit slot, which is addresses 256 to 511 set. The DP16KD
model in `rtl/prim` packed narrow words over all 18 bits of each word, so it read these
tables wrong. The RTL never met this, because it instantiates DP16KD only at 9 and 36
bits and its lookup tables are plain arrays in simulation.

Commit c573377 maps bit p of a 1-, 2- or 4-bit port to word bit (p / 8)·9 + p mod 8. A new
testbench (`dp16kd_narrow_tb`, in `capture-prim-test`) reads such an INITVAL and writes
across two words. It passes on the fixed model and reports 112 errors on the old packing
(`capture-prim-mutant`).

## After

| case | commit | result | simulated | wall time |
|---|---|---|---|---|
| stage_crcs | 0f164e0 | CRCs of lookup, correction and cascade off the model | 198 µs | 98 s (-Os) |
| stage_crcs | c573377 | passes, all four CRCs equal the model's | 198 µs | 283 s (-O0) |
| r8 | c573377 | passes, 2 records of 64 outputs, 78 SDRAM writes, 14 refreshes | 253 µs | 367 s (-O0) |

The first passes came from a binary compiled from the Verilator output by hand, file by
file at -O0 with four jobs (6 min, 286 s and 354 s for the two cases), after an -Os build
in three large groups had run for half an hour. The C++ build options in `mk/gate.mk` were
changed to -O0 in 64 groups, and `make gate-smoke TB_JOBS=4` on commit c573377 then built
and ran both cases in 23 min 34 s of wall time, as in the table:

```
- Verilator: Walltime 1032.575 s (elab=22.114, cvt=657.002, bld=321.732); cpu 729.434 s on 4 threads; allocated 15719.305 MB
PASS stage_crcs (283 s)
PASS r8 (367 s)
2 passed, 0 failed
```

The Verilator build needs about 16 GB of memory.

## Not checked

Only `stage_crcs` and `r8` were run on the netlist. No case with a slice fault, a domain
reset or drifting clocks ran at gate level, nor any full case. The histogram preset and the
restart pad wait are not available at gate level. The netlist carries no timing, so this
checks the logic of synthesis and the cell models, not timing.
