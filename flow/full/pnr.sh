#!/bin/sh
# Place and route of the whole design on several seeds
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/full
seeds=${SEEDS:-"1 2 3 4"}
placer=${PLACER:-heap}
router=${ROUTER:-router2}
threads=${THREADS:-3}
route_option=""
[ "${ROUTE:-1}" = 0 ] && route_option=--no-route
test -s "$build/safiro_top.json" || { echo "pnr: no netlist, run synthesis first"; exit 1; }

# Start one nextpnr per seed, side by side
for seed in $seeds; do
    echo "== nextpnr-ecp5 seed $seed"
    rm -f "$build/pnr_seed$seed.status"
    (
        status=0
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed "$seed" --placer "$placer" \
            --router "$router" --threads "$threads" $route_option \
            --json "$build/safiro_top.json" --lpf "$root/constraints/safiro.lpf" \
            --pre-place "$root/flow/full/floorplan.py" \
            --textcfg "$build/safiro_top_seed$seed.config" \
            --report "$build/report_seed$seed.json" \
            --log "$build/pnr_seed$seed.log" -q || status=$?
        echo "$status" > "$build/pnr_seed$seed.status"
    ) &
done
wait

# Draw the committed seed's placement and pack its bitstream
committed=$(echo "$seeds" | cut -d' ' -f1)
if [ -s "$build/safiro_top_seed$committed.config" ]; then
    python3 "$root/flow/full/placement_picture.py" "$build/safiro_top_seed$committed.config" \
        "$build/placement_seed$committed.png"
    ecppack --compress "$build/safiro_top_seed$committed.config" "$build/safiro_top.bit"
    echo "pnr: bitstream packed from seed $committed"
fi

# Check the committed seed's routed crossings against the crossing table
crossings=0
python3 "$root/flow/full/crossing_report.py" "$build/pnr_seed$committed.log" || crossings=$?

# Summarize every seed against the clock targets
python3 "$root/flow/full/timing_summary.py" "$build" $seeds
exit "$crossings"
