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

# Plant a feedback divider of 3 in the processing PLL; a relock must then move a phase
echo "== planted fault: processing PLL feedback divider 3"
sed -e '/Derive the processing clock/,/processing_pll (/{s/\.CLKFB_DIV    (1)/.CLKFB_DIV    (3)/;s/\.FEEDBK_PATH  ("INT_OS")/.FEEDBK_PATH  ("INT_OP")/}' \
    "$root/rtl/clock_generation.v" > "$build/clock_generation_planted.v"
if cmp -s "$root/rtl/clock_generation.v" "$build/clock_generation_planted.v"; then
    echo "FAIL the planted fault did not apply"
    failed=$((failed + 1))
elif ! build_bench clock_generation_planted 0 "$build/clock_generation_planted.v"; then
    echo "FAIL build, see $build/clock_generation_planted.build.log"
    failed=$((failed + 1))
else
    run_planted clock_generation_planted "phase moved after relock"
fi

# Plant a link request that restarts the shared edge clock; the edge clock must be seen to stop
echo "== planted fault: link request restarts the edge clock"
sed -e 's/\.locked        (locked_left && locked_proc),/.locked        (locked_left \&\& locked_proc \&\& !left_reset_request \&\& !right_reset_request),/' \
    "$root/rtl/clock_generation.v" > "$build/clock_generation_link_restart.v"
if cmp -s "$root/rtl/clock_generation.v" "$build/clock_generation_link_restart.v"; then
    echo "FAIL the planted fault did not apply"
    failed=$((failed + 1))
elif ! build_bench clock_generation_link_restart 1 "$build/clock_generation_link_restart.v"; then
    echo "FAIL build, see $build/clock_generation_link_restart.build.log"
    failed=$((failed + 1))
else
    run_planted clock_generation_link_restart "a reset request stopped an edge clock"
fi

# Plant a gearbox reset at the loss of lock; the word clock must be seen to stop while unlocked
echo "== planted fault: gearbox reset at the loss of lock"
sed -e "s/if (!waiting)/if (waiting) gearbox_reset <= 1'b1; else/" \
    "$root/rtl/edge_clock_sync.v" > "$build/edge_clock_sync_unlock_reset.v"
if cmp -s "$root/rtl/edge_clock_sync.v" "$build/edge_clock_sync_unlock_reset.v"; then
    echo "FAIL the planted fault did not apply"
    failed=$((failed + 1))
elif ! build_bench clock_generation_unlock_reset 1 "$root/rtl/clock_generation.v" \
        "$build/edge_clock_sync_unlock_reset.v"; then
    echo "FAIL build, see $build/clock_generation_unlock_reset.build.log"
    failed=$((failed + 1))
else
    run_planted clock_generation_unlock_reset "a word clock stopped while unlocked"
fi

# Plant a relock without the park; the word phase must be seen to move
echo "== planted fault: no park after a relock"
sed -e 's/else if (park_sync \&\& word_odd)/else if (1'"'"'b0)/' \
    "$root/rtl/edge_clock_sync.v" > "$build/edge_clock_sync_no_park.v"
if cmp -s "$root/rtl/edge_clock_sync.v" "$build/edge_clock_sync_no_park.v"; then
    echo "FAIL the planted fault did not apply"
    failed=$((failed + 1))
elif ! build_bench clock_generation_no_park 1 "$root/rtl/clock_generation.v" \
        "$build/edge_clock_sync_no_park.v"; then
    echo "FAIL build, see $build/clock_generation_no_park.build.log"
    failed=$((failed + 1))
else
    run_planted clock_generation_no_park "word clock phase moved after phase jump"
fi

if [ "$failed" -eq 0 ]; then
    echo "PASS pins tests"
else
    echo "FAIL pins tests, $failed failures"
    exit 1
fi
