#!/bin/sh
# Packing of the whole design for the device
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/full
test -s "$build/safiro_top.json" || { echo "pack: no netlist, run synthesis first"; exit 1; }

# Pack and report the utilization
echo "== nextpnr-ecp5 --pack-only on LFE5U-85F CABGA381 speed 8"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pack-only \
    --json "$build/safiro_top.json" --lpf "$root/constraints/safiro.lpf" \
    --log "$build/pack.log" -q

# Fail when any resource is over the device
python3 "$root/flow/full/utilization.py" "$build/pack.log"
