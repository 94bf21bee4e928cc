#!/bin/sh
# Planted bugs for the link testbench
# Each copy of the RTL carries one fault, and the short testbench run must fail on it.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${LINKS_PLANTED:-$root/build/links/planted}
caught=0
missed=0

plant() {
    name=$1
    file=$2
    expression=$3
    arguments=${4-+short}
    required=${5:-}

    # Run only the bugs named in LINKS_PLANTS when it is set
    case " ${LINKS_PLANTS:-$name} " in
        *" $name "*) ;;
        *) return ;;
    esac
    echo "== planted bug: $name"
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    cp "$root"/rtl/*.v "$root"/rtl/*.vh "$work/$name/"
    sed -i "$expression" "$work/$name/$file"
    if cmp -s "$root/rtl/$file" "$work/$name/$file"; then
        echo "$name: the edit changed nothing"
        missed=$((missed + 1))
        return
    fi
    LINKS_RTL="$work/$name" LINKS_BUILD="$work/$name/build" LINKS_ARGS="$arguments" \
        LINKS_BENCHES="tb_side_check tb_links" sh "$here/run.sh" > "$work/$name.log" 2>&1

    # Count the bug as caught only by a failing check that is not a listed miss, or by the named check
    if [ -n "$required" ]; then
        grep -F "FAIL: $required" "$work/$name.log" > "$work/$name.caught" || true
    else
        grep "FAIL" "$work/$name.log" | grep -v -F -f "$listed" > "$work/$name.caught" || true
    fi
    if [ -s "$work/$name.caught" ] || { [ -z "$required" ] && ! grep -q -E "^[0-9]+ passed, [0-9]+ failed$" "$work/$name.log"; }; then
        head -8 "$work/$name.caught"
        echo "$name: caught"
        caught=$((caught + 1))
    else
        echo "$name: not caught"
        missed=$((missed + 1))
    fi
}

# Take the listed misses of this unit, so that they cannot pass for a caught bug
mkdir -p "$work"
listed=$work/listed_misses.txt
grep -v '^#' "$root/tests/unit/known_misses.txt" | awk -F'|' \
    '{ gsub(/^ +| +$/, "", $1); gsub(/^ +| +$/, "", $2) } $1 == "links" { print $2 }' > "$listed"
[ -s "$listed" ] || echo "no listed miss" > "$listed"

plant polynomial side_check_terms.vh 's/8'"'"'h2F : 8'"'"'h00/8'"'"'h2E : 8'"'"'h00/'
plant slot_and side_check.v 's/assign fail_now   = fail_even || fail_odd;/assign fail_now   = fail_even \&\& fail_odd;/'
plant verdict_at_read link_frame_buffer.v 's/wire \[8:0\] result = results\[checked_crossing\[3:0\]\];/reg [8:0] result; always @(posedge clock) if (tick == 2'"'"'d0) result <= results[read_crossing[3:0]];/'
plant fast_odd_slot side_check.v 's/wire       fail_odd  = (complete_odd \&\& sum_odd != 8'"'"'d0) || broken_odd;/wire       fail_odd  = broken_odd;/'
# The counter reload comes after the short run's end, so this one runs in full,
# and must fail on the reload check
plant reload_slot link_frame_buffer.v 's/wire same_slot = frame_slot == checked_crossing\[5:0\];/wire same_slot = 1'"'"'b1;/' \
    "" "no frame passes with another crossing's data when the counter jumps"
plant window_count link_frame_buffer.v 's/failing <= {aligned_right \&\& !window_right,/failing <= {aligned_right || !window_right,/'
# The rejoin after a link reset comes after the short run's end too
plant lock_count link_frame_buffer.v 's/locking   <= {|lock_seen\[31:16\], |lock_seen\[15:0\]};/locking   <= 2'"'"'b00;/' \
    "" "right side counts no window fault and no frame failing the check for its rejoin after its link reset"
plant eye_end link_receiver.v 's/{best_end, 1'"'"'b1} - best_length;/{best_end, 1'"'"'b1};/'

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
