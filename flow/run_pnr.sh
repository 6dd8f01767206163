#!/bin/bash
set -u
seed=$1
json=$2
out=$3
shift 3
mkdir -p "$out"

# a failed run must leave none of an earlier run's outputs for the checks to read
rm -f "$out"/{report.json,routed.json,ellesmere.config,nextpnr.log,nextpnr.rc,scripts.log,bridge_clock.json} \
    "$out"/{ellesmere.bit,ecppack.log,crossings.md,summary.md,summary.md.tmp,placement.png,legend.md}

# Regions for the DSP block only. The region-per-unit plan (flow/image_floorplan.py,
# chosen with PNR_FLOORPLAN) routed more slowly on the same netlist, see the floorplan
# chapter.
export DSP_INSTANCE=dsp.
floorplan=${PNR_FLOORPLAN:-flow/ooc_dsp_floorplan.py}
export BRIDGE_CLOCK_OUT=$out/bridge_clock.json

# A release run has no allow-fail option. A diagnostic run (PNR_ALLOW_FAIL=1) writes every
# output even when a clock is missed, so that its paths can be read.
allow_fail=()
[ "${PNR_ALLOW_FAIL:-0}" = 1 ] && allow_fail=(--timing-allow-fail)

# router1 is the default, because on this image router2's overused-wire count stops
# falling at about 5,000 and rises again

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$json" --lpf constraints/ellesmere.lpf \
    --placer "${PNR_PLACER:-static}" --seed "$seed" --pre-place "$floorplan" \
    --post-route flow/bridge_clock.py \
    --router "${PNR_ROUTER:-router1}" --threads "${PNR_THREADS:-4}" "${allow_fail[@]}" "$@" \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --textcfg "$out/ellesmere.config" \
    --log "$out/nextpnr.log" > "$out/scripts.log" 2>&1
status=$?
echo $status > "$out/nextpnr.rc"
[ $status = 0 ] || { echo "run_pnr: nextpnr-ecp5 failed with exit code $status, see $out/nextpnr.log"; exit 1; }

for file in report.json routed.json ellesmere.config nextpnr.log bridge_clock.json; do
    [ -s "$out/$file" ] || { echo "run_pnr: $out/$file not written"; exit 1; }
done

ecppack --compress "$out/ellesmere.config" "$out/ellesmere.bit" > "$out/ecppack.log" 2>&1 \
    || { echo "run_pnr: ecppack failed"; exit 1; }
exit 0
