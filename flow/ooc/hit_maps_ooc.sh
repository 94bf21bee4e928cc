#!/bin/sh
# Hit map out-of-context place and route
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
latency=${LATENCY:-3}
out="$root/build/hitmaps/ooc_latency$latency"
mkdir -p "$out"
rtl="$root/rtl"
sources="$rtl/hit_maps.v $rtl/hit_map_layer.v $rtl/frame_phase.v $rtl/hit_lines.v $rtl/half_strip_decoder.v"
sources="$sources $rtl/calibration_table.v"

# Count the cells of every module
echo "== synthesis per module, latency $latency"
yosys -q -l "$out/modules_yosys.log" -p "
    read_verilog $sources
    chparam -set LATENCY $latency hit_maps
    synth_ecp5 -noflatten -top hit_maps
    tee -q -o $out/modules_utilization.txt stat
"
awk '/^=== / { module = $2; if (module ~ /^\$paramod/) { split(module, part, "\\"); module = part[2] } }
     / (LUT4|CCU2C|TRELLIS_FF|DP16KD)$/ { printf "%-20s %8s %s\n", module, $1, $2 }' "$out/modules_utilization.txt"

# Synthesize the unit flat, as the full design does
echo "== synthesis"
yosys -q -l "$out/yosys.log" -p "
    read_verilog $sources
    chparam -set LATENCY $latency hit_maps
    synth_ecp5 -top hit_maps -json $out/hit_maps.json
    tee -q -o $out/utilization.txt stat
"
sed -n '/design hierarchy/,$p' "$out/utilization.txt" |
    grep -E " (LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$"

# Place and route two seeds side by side
seeds=${SEEDS:-"1 2"}
frequency=${FREQUENCY:-160}
echo "== place and route at $frequency MHz, seeds $seeds"
pids=""
for seed in $seeds; do
    nice -n 5 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
        --freq "$frequency" --seed "$seed" --json "$out/hit_maps.json" \
        --report "$out/report_$seed.json" --log "$out/nextpnr_$seed.log" -q \
        > /dev/null 2>&1 &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || status=1
done

# Report the figures of every seed
for seed in $seeds; do
    echo "-- seed $seed"
    if ! grep -E "Max frequency for clock" "$out/nextpnr_$seed.log" | tail -1; then
        echo "no timing result in $out/nextpnr_$seed.log"
        status=1
    fi
done
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/nextpnr_$(echo $seeds | cut -d' ' -f1).log" || status=1
exit $status
