#!/usr/bin/env bash
# Pin check and clock generation tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/pins/tests
plusargs="+pll_lock_ns=2000 +pll_holdover_ns=3000"
failed=0
mkdir -p "$build"

models="$here/models/DCCA.v $here/models/ECLKBRIDGECS.v $root/tests/primitives/EHXPLLL.v
        $root/tests/primitives/ECLKSYNCB.v $root/tests/primitives/CLKDIVF.v"

# Check the pin file and its planted faults
echo "== pin check"
python3 "$here/../test_check_pins.py" || failed=$((failed + 1))

# Build one clock generation testbench
build_bench() {
    local name=$1 shared=$2 source=$3 sequencer=${4:-$root/rtl/edge_clock_sync.v}
    iverilog -g2012 -Ptb_clock_generation.SHARED_EDGE_CLOCK="$shared" -I"$root/tests/primitives" \
        -o "$build/$name.vvp" "$here/tb_clock_generation.v" $models "$source" "$sequencer" \
        "$root/rtl/reset_synchronizer.v" > "$build/$name.build.log" 2>&1
}

# Run a bench with a planted fault on four seeds and count the seeds that report it
run_planted() {
    local name=$1 message=$2 seed log
    caught=0
    for seed in 1 2 3 4; do
        log="$build/${name}_$seed.log"
        timeout 600 vvp -n "$build/$name.vvp" $plusargs +primitive_seed=$seed > "$log" 2>&1
        grep -q "$message" "$log" && caught=$((caught + 1))
    done
    echo "caught on $caught of 4 seeds"
    [ "$caught" -gt 0 ] || failed=$((failed + 1))
}

# Run the testbench on both edge clock arrangements and four PLL seeds
for shared in 0 1; do
    echo "== clock generation, SHARED_EDGE_CLOCK $shared"
    if ! build_bench "clock_generation_$shared" "$shared" "$root/rtl/clock_generation.v"; then
        echo "FAIL build, see $build/clock_generation_$shared.build.log"
        failed=$((failed + 1))
        continue
    fi
    for seed in 1 2 3 4; do
        log="$build/clock_generation_${shared}_$seed.log"
        timeout 600 vvp -n "$build/clock_generation_$shared.vvp" $plusargs +primitive_seed=$seed > "$log" 2>&1
        result=$(grep -m1 '^RESULT' "$log" || echo "RESULT FAIL no result, see $log")
        echo "seed $seed: $result"
        case "$result" in "RESULT PASS"*) ;; *) failed=$((failed + 1)) ;; esac
    done
done

# Plant a fault in one source, build the bench on it and expect the message on some seed
plant() {
    local name=$1 shared=$2 target=$3 expression=$4 message=$5
    local planted="$build/$name.v" generation=$root/rtl/clock_generation.v sequencer=$root/rtl/edge_clock_sync.v
    sed -e "$expression" "$root/rtl/$target" > "$planted"
    [ "$target" = clock_generation.v ] && generation=$planted || sequencer=$planted
    if cmp -s "$root/rtl/$target" "$planted"; then
        echo "FAIL the planted fault did not apply"
        failed=$((failed + 1))
    elif ! build_bench "$name" "$shared" "$generation" "$sequencer"; then
        echo "FAIL build, see $build/$name.build.log"
        failed=$((failed + 1))
    else
        run_planted "$name" "$message"
    fi
}

# Plant a feedback divider of 3 in the processing PLL; a relock must then move a phase
echo "== planted fault: processing PLL feedback divider 3"
plant clock_generation_planted 0 clock_generation.v \
    '/Derive the processing clock/,/processing_pll (/{s/\.CLKFB_DIV    (1)/.CLKFB_DIV    (3)/;s/\.FEEDBK_PATH  ("INT_OS")/.FEEDBK_PATH  ("INT_OP")/}' \
    "phase moved after relock"

# Plant a link request that restarts the shared edge clock; the edge clock must be seen to stop
echo "== planted fault: link request restarts the edge clock"
plant clock_generation_link_restart 1 clock_generation.v \
    's/\.locked        (locked_left && locked_proc),/.locked        (locked_left \&\& locked_proc \&\& !left_reset_request \&\& !right_reset_request),/' \
    "a reset request stopped an edge clock"

# Plant a gearbox reset at the loss of lock; the word clock must be seen to stop while unlocked
echo "== planted fault: gearbox reset at the loss of lock"
plant clock_generation_unlock_reset 1 edge_clock_sync.v \
    "s/if (!waiting)/if (waiting) gearbox_reset <= 1'b1; else/" \
    "a word clock stopped while unlocked"

# Plant a relock without the park; the word phase must be seen to move
echo "== planted fault: no park after a relock"
plant clock_generation_no_park 1 edge_clock_sync.v \
    "s/else if (park_sync \&\& word_odd)/else if (1'b0)/" \
    "word clock phase moved after phase jump"

if [ "$failed" -eq 0 ]; then
    echo "PASS pins tests"
else
    echo "FAIL pins tests, $failed failures"
    exit 1
fi
