#!/bin/bash
set -euo pipefail
out=$1
shift
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out"

# read_slang needs the parameters of DP16KD, which only the cells_sim.v blackbox declares,
# and that file's includes do not parse in slang, so the one module is cut out of it
sed -n '/^(\* blackbox \*)$/,/^endmodule/p' "$cells/cells_sim.v" > "$out/dp16kd_blackbox.v"
grep -q '^module DP16KD' "$out/dp16kd_blackbox.v"

# LUT4 is declared in a header that cells_sim.v includes, so its INIT parameter is given here
printf '(* blackbox *)\nmodule LUT4 (input A, B, C, D, output Z);\n    parameter [15:0] INIT = 16%sh0000;\nendmodule\n' "'" \
    > "$out/lut4_blackbox.v"

# The hierarchy is kept, so each unit is optimized alone. Flattened, Yosys merged equal
# registers of different units into one flop with loads all over the die.
yosys -l "$out/yosys.log" -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
    read_slang --keep-hierarchy -v $cells/cells_bb.v -v $out/dp16kd_blackbox.v -v $out/lut4_blackbox.v -Irtl/common -Irtl/generated -Irtl/host \
    --top ellesmere_top $*; \
    synth_ecp5 -nowidelut -noflatten -top ellesmere_top -json $out/ellesmere.json.tmp; \
    tee -o $out/utilisation.txt stat -top ellesmere_top" > /dev/null
mv "$out/ellesmere.json.tmp" "$out/ellesmere.json"
