#!/bin/sh
# Link path out-of-context place and route
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/links/ooc
seed=${1:-1}
mkdir -p "$build"

# Synthesize once for every seed
if [ ! -f "$build/links_ooc.json" ] || [ -n "${LINKS_RESYNTH:-}" ]; then
    echo "== synthesizing the link path"
    yosys -q -l "$build/synth.log" -p "read_verilog -I$root/rtl $root/rtl/link_receiver.v $root/rtl/side_check.v \
        $root/rtl/link_frame_buffer.v $root/flow/links/links_ooc.v; synth_ecp5 -top links_ooc -json $build/links_ooc.json; \
        tee -q -o $build/synth_stat.txt stat"
fi

echo "== placing and routing seed $seed"
status=0
nice -n 5 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --quiet --out-of-context --placer static --seed "$seed" \
    --json "$build/links_ooc.json" --pre-pack "$root/flow/links/ooc_clocks.py" \
    --report "$build/report_seed$seed.json" --log "$build/pnr_seed$seed.log" || status=$?

grep -E "Max frequency for clock|Info: +(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$build/pnr_seed$seed.log" | tail -7
exit "$status"
