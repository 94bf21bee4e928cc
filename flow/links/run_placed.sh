#!/bin/sh
# Link path place and route on the board's pins
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/links/placed
seed=${1:-1}
mkdir -p "$build"

# Synthesize once for every seed
if [ ! -f "$build/links_placed.json" ] || [ -n "${LINKS_RESYNTH:-}" ]; then
    echo "== synthesizing the placed link path"
    yosys -q -l "$build/synth.log" -p "read_verilog -I$root/rtl $root/rtl/reset_synchronizer.v \
        $root/rtl/edge_clock_sync.v $root/rtl/clock_generation.v $root/rtl/link_input_cell.v \
        $root/rtl/output_cell.v $root/rtl/timing_input_cell.v $root/rtl/link_receiver.v $root/rtl/side_check.v \
        $root/rtl/link_frame_buffer.v $root/rtl/level_crossing.v $root/rtl/pulse_crossing.v \
        $root/rtl/timing_receiver.v $root/rtl/output_phase.v $root/flow/links/links_placed.v; \
        synth_ecp5 -top links_placed -json $build/links_placed.json; tee -q -o $build/synth_stat.txt stat"
fi

echo "== placing and routing seed $seed on the pin file"
status=0
nice -n 5 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --quiet --placer static --seed "$seed" \
    --json "$build/links_placed.json" --lpf "$root/constraints/safiro.lpf" \
    --pre-place "$root/flow/links/right_region.py" \
    --report "$build/report_seed$seed.json" --log "$build/pnr_seed$seed.log" || status=$?

grep -E "Max frequency for clock|Max delay|ERROR" "$build/pnr_seed$seed.log" | tail -24
exit "$status"
