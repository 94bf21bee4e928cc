#!/usr/bin/env bash
# Top-level testbench runs
set -u

run_start=$(date +%s)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${TB_BUILD:-$root/build/tb}
jobs=${TB_JOBS:-8}
time_limit=${TB_TIME_LIMIT:-3000}
case_dir=${TB_CASE:-tests/cases/ci_short}
orbit=${TB_ORBIT:-256}
training=${TB_TRAINING:-16}
mode=verilator
icarus=0
only=""
# Run at the counter lead that the link offset procedure gives with pair 0 on the crossing clock edge
# The stand-in reads each frame two crossings after it starts, so it needs no lead.
lead=-3
for argument in "$@"; do
    [ "$argument" = --standin ] && lead=0
done
board_settings="+counter_lead=${TB_COUNTER_LEAD:-$lead} +link_offset=${TB_LINK_OFFSET:-0} ${TB_PLUSARGS:-}"

usage() {
    echo "usage: $0 [--standin] [--icarus] [--gate NETLIST] [--coverage] [--only name,name] [--jobs N]"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --standin) mode=standin ;;
        --icarus) icarus=1 ;;
        --gate) mode=gate; netlist=${2:-}; shift ;;
        --coverage) mode=coverage ;;
        --only) only=${2:-}; shift ;;
        --jobs) jobs=${2:-8}; shift ;;
        *) usage ;;
    esac
    shift
done
[ "$jobs" -gt 8 ] && jobs=8

primitives=$root/tests/primitives
tb_sources="$here/tb_top.v $here/serial_receiver.v"
# Compile the model at -O2, which runs a scenario about a quarter faster than the default -Os
verilator_flags="--binary --timing -j $jobs -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SYMRSVDWORD
 -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-COMBDLY --top-module tb_top
 -GORBIT_LENGTH=$orbit -GTRAINING_LENGTH=$training -I$here -I$root/tests/unit/ethernet -I$root/rtl -I$root/rtl/generated
 -I$primitives"

# Pick the board model and the warm-up that its links need
# The shared-scanner receivers aligned every pair after 38.1 orbits of the short
# cases, and 48 orbits leave a quarter more. A run whose pairs are not all aligned
# when the vectors begin fails, so a slower receiver shows up as that failure.
case $mode in
    standin)
        rtl_sources=""
        dut_sources="$here/standin_top.v"
        defines="-DTB_STANDIN"
        warmup=${TB_WARMUP:-2}
        ;;
    gate)
        if [ -z "${netlist:-}" ] || [ ! -f "$netlist" ]; then
            echo "gate-level run: netlist '${netlist:-}' not found"
            echo "0 passed, 1 failed"
            exit 1
        fi
        # Check that the netlist was written for the testbench orbit
        # A netlist without its parameter file, such as the release netlist of
        # flow/full/synth.sh, has the default orbit of 3564 and cannot run a short case.
        parameters=${netlist%.v}.parameters
        if [ ! -f "$parameters" ]; then
            echo "gate-level run: $parameters not found, so the netlist's orbit is unknown"
            echo "write a netlist for the testbench orbit with tests/gate/synth.sh"
            echo "0 passed, 1 failed"
            exit 1
        fi
        netlist_orbit=$(awk '$1 == "orbit_length" { print $2 }' "$parameters")
        netlist_training=$(awk '$1 == "training_length" { print $2 }' "$parameters")
        if [ "$netlist_orbit" != "$orbit" ] || [ "$netlist_training" != "$training" ]; then
            echo "gate-level run: the netlist has orbit ${netlist_orbit:-unknown} and training window" \
                "${netlist_training:-unknown}, the testbench $orbit and $training"
            echo "0 passed, 1 failed"
            exit 1
        fi
        echo "gate-level run: netlist of commit $(awk '$1 == "commit" { print $2 }' "$parameters"), orbit $orbit"

        # Read the LUT, flip-flop and carry models of the Yosys library and the project's primitive models
        # The library's own DP16KD in cells_sim.v is an empty shell whose outputs never change.
        share=$(yosys-config --datdir 2>/dev/null)/ecp5
        if [ ! -f "$share/common_sim.vh" ] || [ ! -f "$share/ccu2c_sim.vh" ]; then
            echo "gate-level run: common_sim.vh or ccu2c_sim.vh not found in '$share'"
            echo "0 passed, 1 failed"
            exit 1
        fi
        mkdir -p "$build/$mode"
        cells=$build/$mode/cells.v
        printf '`define NO_INCLUDES\n`include "%s"\n`include "%s"\n`undef NO_INCLUDES\n' \
            "$share/common_sim.vh" "$share/ccu2c_sim.vh" > "$cells"
        rtl_sources=$netlist
        dut_sources="$cells $(ls "$primitives"/*.v | grep -v '/tb_')
            $(ls "$root"/tests/pins/models/*.v 2>/dev/null)"
        defines="-DTB_NETLIST"
        warmup=${TB_WARMUP:-48}
        ;;
    *)
        if [ ! -f "$root/rtl/safiro_top.v" ]; then
            echo "rtl/safiro_top.v does not exist, so no scenario can run"
            echo "0 passed, 1 failed"
            exit 1
        fi
        rtl_sources=$(ls "$root"/rtl/*.v)
        dut_sources="$(ls "$primitives"/*.v | grep -v '/tb_') $(ls "$root"/tests/pins/models/*.v 2>/dev/null)"
        # Add the RGMII host model, which only the Verilator builds compile
        defines="-DTB_HOST ${TB_PROBES:+-DTB_PROBES}"
        warmup=${TB_WARMUP:-48}
        ;;
esac
recovery=${TB_RECOVERY:-8}
if [ "$icarus" = 1 ]; then
    defines=${defines/-DTB_HOST/}
    [ "$mode" = verilator ] && defines="$defines -DTB_FOUR_STATE"
    [ "$mode" = verilator ] && mode=icarus || mode=icarus-$mode
fi
mkdir -p "$build/$mode/logs" "$build/$mode/rtl"

# Read the design as Verilog 2005, whose keywords it uses as names, and the testbench as SystemVerilog
for file in $rtl_sources; do
    wrapper=$build/$mode/rtl/$(basename "$file")
    printf '`begin_keywords "1364-2005"\n`include "%s"\n`end_keywords\n' "$file" > "$wrapper"
    dut_sources="$wrapper $dut_sources"
done
cd "$root" || exit 1

# Build the four-state smoke run with Icarus and check for unknown outputs
if [ "$icarus" = 1 ]; then
    echo "== building the Icarus model in $build/$mode"
    if ! iverilog -g2012 -o "$build/$mode/tb_top.vvp" -s tb_top -Ptb_top.ORBIT_LENGTH=$orbit \
            -Ptb_top.TRAINING_LENGTH=$training $defines -I"$here" -I"$root/rtl" -I"$root/rtl/generated" \
            -I"$primitives" $tb_sources $dut_sources > "$build/$mode/build.log" 2>&1; then
        tail -20 "$build/$mode/build.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
    smoke() {
        timeout "$time_limit" vvp -n "$build/$mode/tb_top.vvp" +case="$case_dir" +scenario="$1" \
            +warmup_orbits="$warmup" $board_settings +smoke_ns="${3:-${TB_SMOKE_NS:-60000}}" $2 > "$build/$mode/logs/$1.log" 2>&1
        grep -E "unknown|smoke|RESULT|ERROR" "$build/$mode/logs/$1.log" | head -20
        grep -q "^RESULT: PASS" "$build/$mode/logs/$1.log"
    }
    echo "== running the four-state smoke run for ${TB_SMOKE_NS:-60000} ns"
    if ! smoke four_state ""; then
        echo "0 passed, 1 failed"
        exit 1
    fi
    if [ "$mode" = icarus-standin ]; then
        echo "== running it again with an unknown output bit planted in the stand-in"
        if smoke four_state_planted "+standin_bug=unknown"; then
            echo "1 passed, 1 failed"
            exit 1
        fi
        echo "2 passed, 0 failed"
        exit 0
    fi
    if [ "$mode" = icarus ]; then
        echo "== running it again for 30000 ns with a control net driven unknown"
        if smoke four_state_planted "+plant_unknown_control" 30000; then
            echo "1 passed, 1 failed"
            exit 1
        fi
        echo "2 passed, 0 failed"
        exit 0
    fi
    echo "1 passed, 0 failed"
    exit 0
fi

# Check the output word phase after every restart, and that a word slip planted in the park fails
word_phase_passed=0
word_phase_failed=0
word_phase_lines=()
if [ "$mode" = verilator ]; then
    echo "== checking the output word phase after restarts"
    models=$root/tests/pins/models
    if ! iverilog -g2012 -s tb_word_phase -o "$build/$mode/tb_word_phase.vvp" -I"$root/rtl" -I"$primitives" \
            "$here/tb_word_phase.v" "$root/rtl/clock_generation.v" "$root/rtl/edge_clock_sync.v" \
            "$root/rtl/reset_synchronizer.v" "$root/rtl/output_phase.v" "$root/rtl/output_cell.v" \
            "$primitives/EHXPLLL.v" "$primitives/ECLKSYNCB.v" "$primitives/CLKDIVF.v" "$primitives/ODDR71B.v" \
            "$models/DCCA.v" "$models/ECLKBRIDGECS.v" > "$build/$mode/logs/word_phase.build.log" 2>&1; then
        cat "$build/$mode/logs/word_phase.build.log"
        word_phase_failed=1
        word_phase_lines+=("FAIL     word_phase: build failed")
    else
        for variant in normal flip_in_park; do
            log=$build/$mode/logs/word_phase_$variant.log
            timeout 300 vvp -n "$build/$mode/tb_word_phase.vvp" "+$variant" > "$log" 2>&1
            tally=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
            [ "$variant" = normal ] && grep -E "leaves the pad|FAIL" "$log" | sed 's/^/           /'
            if [ -z "$tally" ]; then
                word_phase_failed=$((word_phase_failed + 1))
                word_phase_lines+=("FAIL     word_phase_$variant: no tally line, see $log")
            elif [ "$variant" = normal ] && [ "${tally#* passed, }" = "0 failed" ]; then
                word_phase_passed=$((word_phase_passed + 1))
                word_phase_lines+=("PASS     word_phase: $tally")
            elif [ "$variant" = flip_in_park ] && [ "${tally#* passed, }" != "0 failed" ]; then
                word_phase_passed=$((word_phase_passed + 1))
                word_phase_lines+=("PASS     word_phase_flip_in_park: failed as it must ($tally)")
            else
                word_phase_failed=$((word_phase_failed + 1))
                word_phase_lines+=("FAIL     word_phase_$variant: $tally")
            fi
        done
    fi
    printf '%s\n' "${word_phase_lines[@]}"
fi

# Count the RTL's lines in a coverage run
if [ "$mode" = coverage ]; then
    verilator_flags="$verilator_flags --coverage-line"
    rm -rf "$build/$mode/data"
    mkdir -p "$build/$mode/data"
fi

# Build the Verilator model once
echo "== building the $mode model in $build/$mode"
start=$(date +%s)
if ! verilator $verilator_flags $defines -Mdir "$build/$mode/obj" -o ../tb_top $tb_sources $dut_sources \
        > "$build/$mode/build.log" 2>&1; then
    grep -E "%Error" "$build/$mode/build.log" | head -20
    echo "build failed, see $build/$mode/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "== built in $(( $(date +%s) - start )) s"

# Read the scenario list
names=()
expects=()
arguments=()
while IFS='|' read -r name expect plusargs; do
    name=$(echo "$name" | xargs)
    case $name in ''|'#'*) continue ;; esac
    if [ -n "$only" ] && ! echo ",$only," | grep -q ",$name,"; then
        continue
    fi
    # Run the netlist on the clean case and on the planted output fault, which must fail
    if [ "$mode" = gate ] && [ "$name" != clean ] && [ "$name" != planted_bug ]; then
        continue
    fi
    plusargs=$(echo "$plusargs" | sed "s/@RECOVERY@/$recovery/g")

    # Let the model flag the frames that bit errors make fail
    failed_lines=$(echo "$plusargs" | grep -o '+error[0-9]=[0-9,]*' | cut -d= -f2 | cut -d, -f2 | paste -sd, -)
    if [ -n "$failed_lines" ]; then
        if ! PYTHONPATH=$root/model python3 "$here/fault_vectors.py" --case "$case_dir" --failed "$failed_lines" \
                --output "$build/$mode/cases/$name/expected.txt" > "$build/$mode/logs/$name.vectors.log" 2>&1; then
            cat "$build/$mode/logs/$name.vectors.log"
            plusargs="$plusargs +expected=/nonexistent"
        else
            plusargs="$plusargs +expected=$build/$mode/cases/$name/expected.txt"
        fi
    fi
    names+=("$name")
    expects+=("$(echo "$expect" | xargs)")
    arguments+=("$plusargs")
done < <(cat "$here/scenarios.txt"; [ "$mode" = standin ] && cat "$here/standin_scenarios.txt")
total=${#names[@]}
echo "== running $total scenarios, $jobs at a time, warm-up $warmup orbits, time limit $time_limit s each"

run_one() {
    local index=$1
    local name=${names[$index]}
    local log=$build/$mode/logs/$name.log
    local began=$(date +%s)
    local coverage=""
    [ "$mode" = coverage ] && coverage="+verilator+coverage+file+$build/$mode/data/$name.dat"
    # shellcheck disable=SC2086
    timeout "$time_limit" "$build/$mode/tb_top" +case="$case_dir" +scenario="$name" +warmup_orbits="$warmup" \
        $board_settings ${arguments[$index]} $coverage > "$log" 2>&1
    echo "$? $(( $(date +%s) - began ))" > "$build/$mode/logs/$name.status"
}

# Run the scenarios side by side and report each as it ends
reported=()
report_finished() {
    local index
    for index in "${!names[@]}"; do
        if [ -z "${reported[$index]:-}" ] && [ -f "$build/$mode/logs/${names[$index]}.status" ]; then
            reported[$index]=1
            done_count=$((done_count + 1))
            read -r code seconds < "$build/$mode/logs/${names[$index]}.status"
            echo "[$done_count/$total] ${names[$index]} ended after $seconds s: $(grep -E '^RESULT:' \
                "$build/$mode/logs/${names[$index]}.log" | tail -1 | sed 's/^RESULT: //')"
        fi
    done
}

done_count=0
for index in "${!names[@]}"; do
    rm -f "$build/$mode/logs/${names[$index]}.status"
done
# Start the scenarios with a second pass first, because they run longest
launch_order=()
for index in "${!names[@]}"; do
    case ${arguments[$index]} in *+passes=*) launch_order+=("$index") ;; esac
done
for index in "${!names[@]}"; do
    case ${arguments[$index]} in *+passes=*) ;; *) launch_order+=("$index") ;; esac
done
for index in "${launch_order[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 2
        report_finished
    done
    run_one "$index" &
    echo "started ${names[$index]}"
done
while [ "$(jobs -rp | wc -l)" -gt 0 ]; do
    sleep 2
    report_finished
done
wait
report_finished

# Read the scenarios that are listed as known misses for this board model
# A coverage run builds the same model as a plain Verilator run, so it shares its misses.
declare -A misses=()
declare -A miss_errors=()
miss_key=$mode
[ "$mode" = coverage ] && miss_key=verilator
if [ -f "$here/known_misses.txt" ]; then
    while IFS='|' read -r miss_mode miss_name miss_reason miss_error; do
        miss_mode=$(echo "$miss_mode" | xargs)
        case $miss_mode in ''|'#'*) continue ;; esac
        [ "$miss_mode" = "$miss_key" ] || continue
        misses[$(echo "$miss_name" | xargs)]=$(echo "$miss_reason" | xargs)
        miss_errors[$(echo "$miss_name" | xargs)]=$(echo "${miss_error:-}" | xargs)
    done < "$here/known_misses.txt"
fi

passed=$word_phase_passed
failed=$word_phase_failed
listed=0
not_run=0
summary=("${word_phase_lines[@]}")
for index in "${!names[@]}"; do
    name=${names[$index]}
    log=$build/$mode/logs/$name.log
    read -r code seconds < "$build/$mode/logs/$name.status"
    result=$(grep -E "^RESULT:" "$log" | tail -1 | sed 's/^RESULT: //')
    if [ "$code" = 124 ]; then
        result="TIMEOUT"
    elif [ -z "$result" ]; then
        result="CRASH (exit $code)"
    fi
    case $result in
        PASS) outcome=pass ;;
        FAIL*) outcome=fail ;;
        "NOT RUN") outcome=notrun ;;
        *) outcome=broken ;;
    esac
    if [ "$outcome" = notrun ] && [ -n "${misses[$name]:-}" ]; then
        listed=$((listed + 1))
        line="MISS     $name: not run ($(grep -E '^NOT RUN:' "$log" | sed 's/^NOT RUN: //')); listed miss: ${misses[$name]}"
    elif [ "$outcome" = notrun ]; then
        not_run=$((not_run + 1))
        failed=$((failed + 1))
        line="NOT RUN  $name: $(grep -E '^NOT RUN:' "$log" | sed 's/^NOT RUN: //')"
    elif [ "${expects[$index]}" = fail ] && [ "$outcome" = fail ]; then
        passed=$((passed + 1))
        line="PASS     $name: failed as it must ($result)"
    elif [ "${expects[$index]}" = pass ] && [ "$outcome" = pass ]; then
        passed=$((passed + 1))
        line="PASS     $name"
    elif [ -n "${misses[$name]:-}" ] && [ -n "${miss_errors[$name]:-}" ] && { [ "$outcome" != fail ] ||
            ! grep -E '^\[[0-9.]+ ns\] ERROR: ' "$log" | grep -q -F -- "${miss_errors[$name]}" ||
            grep -E '^\[[0-9.]+ ns\] ERROR: ' "$log" | grep -v -q -F -- "${miss_errors[$name]}"; }; then
        # Hold a listed miss that names its error to that error alone
        failed=$((failed + 1))
        line="FAIL     $name: $result, not the listed miss alone (only errors with '${miss_errors[$name]}' are listed), see $log"
    elif [ -n "${misses[$name]:-}" ]; then
        listed=$((listed + 1))
        line="MISS     $name: $result, expected ${expects[$index]}; listed miss: ${misses[$name]}"
    else
        failed=$((failed + 1))
        line="FAIL     $name: $result, expected ${expects[$index]}"
    fi
    # Show the latency of each epoch only when the run has more than one
    pattern="^latency:|^alignment:|^fault to"
    [ "$(grep -c '^latency in epoch' "$log")" -gt 1 ] && pattern="$pattern|^latency in epoch"
    figures=$(grep -E "$pattern" "$log" | sed 's/^/           /')
    summary+=("$line (${seconds} s)")
    [ -n "$figures" ] && summary+=("$figures")
done

echo "== results ($mode)"
printf '%s\n' "${summary[@]}"
slowest=$(for index in "${!names[@]}"; do
              [ "${expects[$index]}" = pass ] && grep -h '^alignment: every pair after' "$build/$mode/logs/${names[$index]}.log"
          done | awk '{print $5}' | sort -g | tail -1)
[ -n "$slowest" ] && echo "links aligned after at most $slowest orbits of the $warmup-orbit warm-up"
[ "$not_run" -gt 0 ] && echo "$not_run of the failed scenarios could not run"
[ "$listed" -gt 0 ] && echo "$listed scenarios failed or could not run and are listed misses (see the README's known issues)"

# Merge the coverage data of every scenario and check it against the target
if [ "$mode" = coverage ]; then
    echo "== line coverage of rtl/"
    data_files=()
    for name in "${names[@]}"; do
        data_files+=("$build/$mode/data/$name.dat")
    done
    if python3 "$root/tools/coverage.py" ${TB_COVERAGE_REPORT_ONLY:+--report-only} \
            --waivers "$here/coverage_waivers.txt" --output "$build/$mode/report" "${data_files[@]}"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
fi
echo "== $mode run took $(( $(date +%s) - run_start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
