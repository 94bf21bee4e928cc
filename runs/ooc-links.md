# Link path out of context

`flow/links/run_ooc.sh SEED` synthesizes the whole link path (both `link_receiver` sides of 16 pairs, both
`side_check`s and the `link_frame_buffer`) with `synth_ecp5`, and places and routes it with
`nextpnr-ecp5 --out-of-context --placer static` on the LFE5U-85F, speed grade 8, under `nice -n 5`. The
one word clock is constrained to 107 MHz (a third above 80.158 MHz) and the processing clock to 160 MHz.
A register in front of the receivers stands for the IDDR71B outputs, and one register per side behind
`force_idle` stands for the ODDR71B inputs, so each side's unregistered fault path is timed as one word
clock. The status outputs are folded into spare ports, so nothing that the top level reads is removed.

## Fault path and the probe after a lost lock

Both forces entered a word register beside the serializers, so a failing frame reached the pins
(w + 22.5) UI + d after its end, 40.1 to 54.0 ns over the word positions w and taps d, against the
specification's 49.90 ns. The unit testbench hid this, because it took both forces to its serializer
without a register. It now takes the left force through a register and the right one straight in, splits
each fault time at the gearbox edge that presents the failing word, and asserts the worst case of any
word position and tap with 4 ns allowed for the pads:

```
[95583.8 ns] frame end to gearbox edge: left 12.92 to 13.06 ns, right 13.25 to 13.34 ns
[95583.8 ns] gearbox edge to first flagged bit: left 39.20 to 39.20 ns, right 26.73 to 26.73 ns
[95583.8 ns] worst case over word positions and taps: left 54.02 ns, right 41.55 ns, limit 49.90 ns less 4.0 ns for the pads
```

The right force can go without its register only if the whole path from the IDDR71B through the check to
the ODDR71B fits into one word clock. The check therefore forms a clock ahead, in the clock of word 0,
everything that does not depend on the newest words: the sum of the word 0 terms of the pairs whose word
1 comes next, whether each slot will be complete or broken, and one flag for the hold and the alignment.
The 128 registers of the word 0 terms went away. A co-simulation of 460,000 clocks of random and of
mostly consistent inputs against the previous check gave identical outputs in every clock (not committed,
it lives in the build folder). Placed on the board's pins with the right force unregistered and the left
one through a register, the link path closes on seed 1, and its worst word clock path is now the right
force itself, from a right IDDR71B through the check to an ODDR71B input:

```
Info:   clk-to-q  0.50  0.50 Source link_in[23]$tr_io$IOL.RXDATA5
Info:                          Sink trig_out[3]$tr_io$IOL.TXDATA3
Info: 2.51 ns logic, 7.56 ns routing
Info: Max frequency for clock         '$glbnet$clk_word': 99.30 MHz (PASS at 80.17 MHz)
Info: Max frequency for clock         '$glbnet$clk_proc': 131.87 MHz (PASS at 120.25 MHz)
```

That leaves 2.4 ns of the word. An earlier netlist of this change, whose hold flag still waited for the
hold count's decrement, gave 94.98 and 140.88 MHz. The left side keeps its register, because a left force
without one needed 14.8 ns and 16.7 ns in the placements below.

| Side, unit testbench seed 1 | Framer before | Right force unregistered |
|---|---|---|
| right, bit error to first flagged bit | 52.45 to 52.54 ns (derived) | 39.98 to 40.07 ns |
| left, bit error to first flagged bit | 52.13 to 52.27 ns | 52.13 to 52.27 ns |
| right, worst case over word positions and taps | 54.0 ns | 41.55 ns |
| left, worst case over word positions and taps | 54.0 ns | 54.02 ns |

The right side's figures take effect only when the output framer ORs `force_right` into the serializer
inputs. The top-level runs below still use the framer with both registers.

After a half-bit phase jump every pair relocked at the next window on its old tap, 0.65 to 0.77 ns from
the eye centre, because the words still read clean near the edge. A pair that loses its lock is now
doubted. It slips back into place but does not lock until the scanner has probed it 16 taps (0.4 ns)
below and above its tap. At both points its words must be the pattern's halves in the word places it has
found, since a point past an edge reads the neighbouring eye cleanly but one bit late. A first version
tested only for clean words and 12 taps, passed every pair after the jump and left them off centre. A pair
that fails the probe is scanned again. A second version probed pairs one group at a time, so after the
jump the pairs that found their word boundary late waited for the scan of the others and rejoined after
24 orbits, one of them 0.759 ns off centre after the drift. A full scan now takes every doubted pair
along, so a side that loses all its pairs scans them together. The new case moves two left pairs by 0.6
of a bit three orbits apart.

| Check, `tb_links` full form, seed 1 | Before | After |
|---|---|---|
| worst sampling error after the phase jump | 0.772 ns (fail) | 0.237 ns |
| orbits to rejoin after the phase jump | 1 | 11 |
| two pairs moved three orbits apart, orbits to rejoin | | 10.3 and 15.3 |
| worst sampling error of the moved pairs | | 0.252 ns |
| checks | 64 passed, 1 failed | 74 passed, 2 failed |

The second moved pair waits for the scan of the first, then needs its own probe and scan, which gives the
15.3 orbits of R20. With the pairs an orbit apart, the second one was lost before the first one's probe
ended and joined its scan (10.3 and 9.3 orbits).

| Version | Seed | Logic cells | FF | Block RAM | Word clock (MHz, 107) | Processing (MHz, 160) |
|---|---|---|---|---|---|---|
| before, final row of the next section | 1 / 2 / 3 | 8,010 | 6,767 | 32 | 113.4 / 119.9 / 119.1 | 160.7 / 173.2 / 166.0 |
| earlier probe versions, hold flag behind the decrement | 1 / 2 | 8,602 / 8,371 | 6,593 / 6,625 | 32 | 109.7 / 111.5 | 177.2 / 175.9 |
| final probe, hold flag behind the decrement | 1 | 8,683 | 6,627 | 32 | 105.8 fail | 157.6 fail |
| final | 1 / 2 | 8,683 | 6,627 | 32 | 123.9 / 119.5 | 177.6 / 175.1 |

Synthesis of the final version gives 6,941 LUT4 (746 more than before), 651 CCU2C, 6 TRELLIS_DPR16X4 and
6,627 flip-flops (140 fewer). The side checks take about 50 LUT4 more and 107 flip-flops fewer each, and
the probe costs about 200 LUT4 and 21 flip-flops per side. The 105.8 MHz run missed on the hold flag,
which waited for the fast path and then for the decrement of the hold count. The flag is now formed from
the failure and the count directly.

The top-level scenarios clean, slipped_pair, phase_jump, relock, reset_left, reset_right and
arrival_offset all passed (9 passed, 0 failed, 26.6 minutes with four jobs) with the framer unchanged, so
their fault figures stay at 46.25 ns for the clock jump. That run had the side check one edit before its
final form, the hold flag, which a co-simulation of 60,000 clocks shows equivalent. `plant_bug.sh` caught all five planted bugs: polynomial, verdict_at_read,
fast_odd_slot (new, the odd slot's syndrome left out of its failure) and eye_end in one run (4 passed,
1 failed), and slot_and in a second run (`LINKS_PLANTS=slot_and`). Its edit had changed nothing in the
first run, because the line it targets was realigned, and the planted fault now follows the line.

Not checked: the output framer still registers the right force, so no top-level run has the right side's
new figure. The left side's path is over the limit for late word positions, as the table shows. Only seed
1 was placed on the pins, and nextpnr checks no hold there. The probe passes a pair whose sampling point
is up to about 0.38 ns from its eye centre, because a point 0.4 ns further on must still read the pattern,
and a pair that loses no lock is never probed. The testbench's eye is nearly a full bit wide, so a probe
on a real, narrower eye may send centred pairs to a rescan.

## Verdict compared at tick 2

The side check writes each verdict into the buffer one word clock (12.475 ns) after the latest pair's
entry. The buffer compared it at the read, at the end of tick 0, so a verdict was in place only
L - 12.475 ns before that edge, where L is how long before the read the latest entry was written. At
margin 1 (L from 16.6 to 33.3 ns) that is 4.2 to 20.8 ns. When a realignment moves the latest pair's
word one word clock later, its entry is still read in time, but the compare finds the verdict of the
crossing 16 earlier, and every frame of the side fails until the link offset is changed. The new
testbench case shows it on the committed buffer:

```
[96370.0 ns] latest pair 10 written 17.46 ns before the read, margin code 1
[98365.8 ns] delayed pair 10 now written 4.99 ns before the read, margin code 0
[100752.5 ns] FAIL: frames pass after the latest pair rejoins one word later
```

The verdict memory is now read at `checked_crossing`, which is registered in tick 1, and compared
straight into `frame_fault_left` and `frame_fault_right` at the end of tick 2. A verdict is then in
place L + 4.16 ns before the compare, so it is never later than its entry. A failed verdict is stored
as the complement of the passing word of its crossing, so a read torn by the write cannot return the
passing word. The frame outputs keep their timing: the frame, its crossing and both fault flags are
registered at the end of tick 2 and presented with `frame_valid` in tick 0, where the hit maps use the
fault flags. Only the four status counters of the buffer move, by one clock, because their enables
behind the compare missed 160 MHz:

```
Info:      setup  0.00  6.55 Source buffer.window_failures_left_TRELLIS_FF_Q.CE
ERROR: Max frequency for clock      'clock': 152.56 MHz (FAIL at 160.00 MHz)
```

The new cases run in both forms of `tb_links`. The first sets the latest pair to margin 1 (17.46 ns),
delays its line by 7 UI and resyncs. The second moves the edge clock and every line together in
0.1 ns steps, which keeps the receivers locked while the writes move against the read, and sweeps the
left side's latest entry from 33.26 to 0.26 ns before the read in 67 steps of 0.5 ns, with one check
error on each side per step. The right side's latest entry is written one word clock earlier and
covers 12.74 to 45.74 ns. The least verdict lead before the fault flags in the sweep is 4.42 ns.
`plant_bug.sh` keeps the committed compare as the planted bug `verdict_at_read`.

| Check (seed 1) | Committed buffer | Compare at tick 2 |
|---|---|---|
| latest pair at margin 1, frames pass | pass | pass |
| frames pass after the latest pair realigns one word later | fail | pass |
| no failed frame marked good in the sweep (134 errors) | pass | pass |
| clean frames written 1 ns or more before the read pass | fail | pass |
| `tb_links` short form | 25 passed, 2 failed | 28 passed, 0 failed |
| `tb_links` full form | 62 passed, 3 failed | 64 passed, 1 failed |

| Version | Seed | Logic cells | FF | Block RAM | Word clock (MHz, 107) | Processing (MHz, 160) |
|---|---|---|---|---|---|---|
| before, from the table below | 1 / 2 | 7,935 | 6,765 | 32 | 119.5 / 117.4 | 171.2 / 166.4 |
| compare at tick 2, counters behind it | 1 / 2 | 7,947 | 6,763 | 32 | 117.6 / 118.1 | 161.0 / 152.6 fail |
| counters a clock later | 1 / 2 | 7,970 | 6,767 | 32 | 121.6 / 120.8 | 177.5 / 162.0 |
| final, failed verdicts stored as the complement | 1 / 2 / 3 | 8,010 | 6,767 | 32 | 113.4 / 119.9 / 119.1 | 160.7 / 173.2 / 166.0 |

On the final netlist seed 1 meets the processing clock by 0.7 MHz, on the training compare that
blanks the frame registers, and seed 2 is limited by the tag compare behind a block RAM.

The full form fails one older check. After the half-bit phase jump every pair rejoins within one orbit
without a new scan, because the jump left its sampling point 0.65 to 0.77 ns from the eye centre and
still clean, so the taps are not centred again (worst 0.772 ns against 0.3 ns). It fails the same
way with the committed buffer. Before the new cases the jump came at another point of the drift,
every pair lost its lock and was scanned again, and the check passed.

Torn reads are not modelled in simulation, so the complement encoding is argued and not tested.
nextpnr does not time the write of the LUT RAM through its asynchronous read, so the verdict's path
from the word clock to the fault flags has no bound. The path from the RAM output to the flag alone
takes 4.45 ns on seed 2 with the counters a clock later, more than the 4.16 ns left when L is 0, so
for L below a few nanoseconds the compare can race the write and a passing frame can fault. The
placed run on the board's pins was not repeated.

## Shared scanner, one word clock

The receivers used about 15,200 of the 17,000 logic cells, most of it in a DELAYF eye scan per pair. Each
side now has one scanner. It scans every pair that needs it in lock step on one common tap, keeps one
clean-or-not bit per scan point and pair in a shift register, then passes those records along a chain
through one run-length tracker and steps each pair in turn to the middle of its widest eye, while the
next pair is analysed. Slip search, marker and lock stay in each pair, so a side realigns at the next
window after a reset or resync. The latency buffer keeps each side check's result beside the frames,
tagged with the upper bits of the crossing, instead of checking every frame a second time, and its
16-entry buffers moved from LUT RAM to 32 block RAMs.

Three timing failures followed. Both checks' forces first met in one output register, which pulled both
checks together (98.0 and 100.9 MHz); each side now has its own. The block RAM's data leave it
4.26 ns after the clock, so a tag compare behind it missed 160 MHz:

```
Info:   clk-to-q  4.26  4.26 Source buffer.pair[24].entries.0.0.DOB15
ERROR: Max frequency for clock      'clock': 145.86 MHz (FAIL at 160.00 MHz)
```

The compare now goes straight into a flip-flop beside each RAM. The slot masks of the side checks are
registered a word ahead, which took the lock flags off the fault path.

The unit testbench found a fault of the slot scheme itself. After the half-bit phase jump the right side's
late pairs rejoined before its early ones, each late term of crossing c was added to the early terms of
crossing c + 2 in the same parity slot, and every even frame failed from then on. Each slot now keeps
bit 1 of its crossing and breaks when a term of the other value joins it, so a side pairs up again after
one failed frame (`tb_side_check`, new case "late pairs rejoining first").

| Version | Seed | Logic cells | FF | Block RAM | Word clock (MHz, 107) | Processing (MHz, 160) |
|---|---|---|---|---|---|---|
| one scanner per pair, placed link path | 1 | 16,363 | 5,962 | 0 | | |
| shared scanner, LUT RAM buffer, one force register for both sides | 1 / 2 | 8,726 | 6,744 | 0 | 116.4 / 95.9 fail | 152.1 fail / 178.9 |
| block RAM buffer, tag compare behind the RAM | 1 / 2 | 7,969 | 6,710 | 32 | 117.9 / 115.7 | 150.9 / 148.9 fail |
| slot phase bit added | 1 / 2 | 8,187 | 6,782 | 32 | 98.0 fail / 100.9 fail | 149.9 fail / 145.9 fail |
| compare beside the RAM, a force register per side, serial centring | 1 | 8,098 | | 32 | 119.5 | 166.9 |
| centring in turn, at the time of the previous commit | 1 / 2 | 7,937 | 6,765 | 32 | 121.2 / 115.1 | 176.1 / 164.0 |
| final, window words count as progress, counts saturate on carries | 1 / 2 | 7,935 | 6,765 | 32 | 119.5 / 117.4 | 171.2 / 166.4 |

Logic cells are nextpnr's TRELLIS_COMB after packing (LUT4s, two per CCU2C, and LUT RAM). The final
version takes 6,195 LUT4s, 651 CCU2Cs and 6 TRELLIS_DPR16X4 in synthesis. The side checks' own failure
counters, which the top level leaves unconnected, are kept in these figures.

The link unit testbench (orbit 192, 64-crossing window, all 32 pairs on one word clock, seed 1) gives
these figures. The orbits count from power-up to the last pair's lock; the fault path runs from the end
of a frame with one wrong bit, on each of the 32 pairs in turn, to the first flagged bit at an output
pin, without pad delays.

| Figure | One scanner per pair | Shared scanner |
|---|---|---|
| orbits until all 32 pairs align | 11 | 10 |
| worst sampling point error after centring | | 0.249 ns |
| left side, bit error to flagged output | 65.3 ns (fail) | 39.65 to 39.78 ns |
| right side, bit error to flagged output | 28.1 ns | 39.98 to 40.07 ns |
| rejoin after a half-bit phase jump | 21 orbits | 21 orbits |
| pins to frame strobe | 101.5 to 102.8 ns | 101.6 to 102.9 ns |
| checks | 84 passed, 1 failed | 86 passed, 0 failed |

With the orbit and window of the top-level short cases (256 and 16 crossings, `-Ptb_links.ORBIT=256
-Ptb_links.TRAINING=16`, short form) every pair aligned after 38 orbits with a worst sampling error of
0.176 ns, and all 17 checks of the short form passed. In a 16-crossing window a point of the scan takes
one window, so the 32 points take 32 orbits. A first version scanned a pair again when it had not locked
for two orbits, and in these short windows some pairs needed longer to slip into place, so not every pair
had aligned after 60 orbits. Clean words inside the window now count as progress until a pair has lost
its lock once.

The right side's figure grew because this edge clock phase puts every pair at a later word position; the
derived range of the unregistered path is 27.6 to 41.5 ns for every word position and tap, on both
sides now.

## On the board's pins

`flow/links/run_placed.sh SEED` places the whole link path on the pins of the pin file at the real clocks:
clock generation with the shared edge clock, all 32 pairs with their DELAYF and IDDR71B cells, both
side checks, the latency buffers, the timing receiver, `output_phase` and four ODDR71B outputs gated by
both forces. `flow/links/right_region.py` keeps the right side check and the serializer input gates in
columns 104 to 126.

With one word clock, the left side's unregistered force has to cross the die within a word clock, and it
does not. On the final netlist (seed 1) the path runs from a left IDDR71B through the left check, whose
last gates the placer puts at column 100, to the serializer input gates at column 121:

```
Info:   clk-to-q  0.50  0.50 Source link_in[14]$tr_io$IOL.RXDATA2
Info:    routing  2.45  2.95 Net line_word[102] (0,44) -> (32,43)
Info:    routing  3.65 11.02 Net left_check.first_term_..._LUT4_C_Z_LUT4_
Info:    routing  1.38 12.96 Net left_check.fail_even (100,47) -> (121,48)
Info:      setup  0.10 14.81 Source trig_out[3]$tr_io$IOL.TXDATA5
Info: 2.45 ns logic, 12.36 ns routing
ERROR: Max frequency for clock         '$glbnet$clk_word': 67.53 MHz (FAIL at 80.17 MHz)
```

The path takes 14.8 ns against 12.47 ns. Keeping the left check in columns 1 to 36 made it worse
(59.99 MHz), because the force then crosses the whole die alone. An earlier version that wrote the
checks' results into the buffer in the same clock missed at 64.0 MHz, because the placer pulled the left
check towards the serializers; the result is now registered.

| Run (seed 1) | Word clock (MHz, 80.17) | Processing (MHz, 120.25) |
|---|---|---|
| results written in the check's clock | 64.0 fail | 132.1 |
| final | 67.5 fail | 127.4 |
| final, left check held in columns 1 to 36 | 60.0 fail | 130.7 |

### Separate word clocks, earlier runs

`flow/links/run_placed.sh SEED` places the whole link path (clock generation, all 32 pairs with their
DELAYF and IDDR71B cells, both side checks, the latency buffers, the timing receiver, `output_phase`
and four ODDR71B outputs gated by the force) on the pins of the pin file, at the real clocks. A
registered fold of the frames onto one pin keeps the read side from being removed. The right word clock
carries the unregistered fault path from the right IDDR71B outputs through the side check to the
ODDR71B inputs.

Without placement constraints the static placer pulled the side check some 25 columns in from the right
pins, towards the latency buffers, and the path spent about 10.6 ns of its 13 ns in routing (seed 2; a
second synthesis of the same source gave 79.8 MHz on that seed, the figure in the table):

```
Info: 2.43 ns logic, 10.64 ns routing
ERROR: Max frequency for clock   '$glbnet$clk_word_right': 76.55 MHz (FAIL at 80.17 MHz)
```

Registering the words in front of the buffer RAM did not release the pull (76.5 to 77.1 MHz on three
seeds) and cost a word clock of latency, so it was taken out. Constraining the right side check and the
serializer input gates to columns 104 to 126 (`flow/links/right_region.py`) closed every seed. The
processing clock first missed through a chain of two orbit-wrapping adders in the buffer's read address,
which now uses one adder per address.

| Run | Seed | Right word (MHz, 80.17) | Left word | Processing (MHz, 120.25) |
|---|---|---|---|---|
| no region, two adders | 1 / 2 / 3 | 89.1 / 84.0 / 89.0 | 107.9 / 108.8 / 108.1 | 119.7 fail / 122.8 / 119.3 fail |
| no region, one adder | 1 / 2 / 3 | 83.3 / 79.8 fail / 80.4 | 108.9 / 112.4 / 113.1 | 143.0 / 155.5 / 143.1 |
| buffer input registered | 1 / 2 / 3 | 76.5 / 77.1 / 77.0 fail | 105.9 / 105.0 / 105.1 | 162.2 / 172.2 / 167.2 |
| right region, one adder | 1 / 2 / 3 | 87.3 / 87.0 / 87.3 | 106.6 / 108.4 / 110.2 | 146.5 / 147.6 / 143.9 |
| scan step 4, right region | 1 / 2 / 3 | 90.3 / 92.7 / 89.5 | 108.6 / 108.3 / 111.7 | 138.7 / 146.8 / 136.5 |
| final, right region | 1 / 2 / 3 | 84.8 / 90.2 / 88.1 | 108.8 / 108.9 / 104.6 | 136.1 / 130.0 / 147.5 |

The routed cross-domain delays of the run before the final one (seed 1) stay inside the bounds of the clock crossing
table: `clk_crossing_pll` to `clk_proc` 1.06 ns (bound 8.3 ns), to the falling edge of `clk_proc` 0.76 ns
(bound 4.2 ns), word clocks to `clk_proc` 1.60 and 1.45 ns, `clk_proc` to the word clocks 0.92 and
1.17 ns, left to right word clock 0.91 ns. The design uses 16,363 logic cells (LUTs, carries and RAM),
5,962 flip-flops, 37 IOLOGIC cells, three PLLs and two CLKDIVF.

## Earlier runs, one scanner per pair

The first version closed the processing clock but missed the word clock on seed 1. Its critical path ran
from a receiver's crossing count through the carry chain of the training-window comparison into
`data_valid`, and from there through the side check's slot masks to the force register.

```
ERROR: Max frequency for clock  'word_clock': 103.39 MHz (FAIL at 107.01 MHz)
```

Keeping the training-window flag in a register that is updated with the count fixed it (113.5, 109.8 and
110.0 MHz on seeds 1 to 3). The receiver was then slimmed (registered pattern comparisons, zone flags
instead of range comparisons, a hunt timeout that counts orbit wraps), which cut its size by a quarter but
put the lock decode, three state bits wide, back in front of `data_valid`:

```
ERROR: Max frequency for clock  'word_clock': 102.36 MHz (FAIL at 107.01 MHz)
```

A separate lock register removed that decode. The worst word clock path is now the side check itself,
from a receiver's lock flag through the slot masks into the hold counter (8.47 ns, 2.66 ns of logic and
5.81 ns of routing). The worst processing path runs from the group check sums to a failure counter enable
(5.64 ns).

| Version | Seed | Word clock (MHz, target 107) | Processing (MHz, target 160) | LUT4 | FF |
|---|---|---|---|---|---|
| first | 1 | 103.4 fail | 196.9 | 10,742 | 4,952 |
| window flag registered | 1 | 113.5 | 194.2 | 10,742 | 4,952 |
| window flag registered | 2 | 109.8 | 186.6 | | |
| window flag registered | 3 | 110.0 | 201.2 | | |
| slim receiver | 1 | 102.4 fail | not recorded | not recorded | not recorded |
| slim receiver, lock register | 1 | 118.1 | 177.4 | 8,514 | 4,088 |
| slim receiver, lock register | 2 | 108.6 | 188.3 | | |
| slim receiver, lock register | 3 | 117.6 | 191.2 | | |

LUT4 counts are nextpnr's before packing and include 1,408 carry LUTs, 512 RAM LUTs and 256 RAM write
LUTs for the 128 `TRELLIS_DPR16X4` of the latency buffers. No EBR is used.

A later version of the side check, which restarts a broken slot from the arriving terms, missed again
(106.4, 103.4 and 103.2 MHz), because the failure counter's adder sat at the end of the fault path.
Counting the failures one clock later fixed it.

| Version | Seed | Word clock (MHz, target 107) | Processing (MHz, target 160) |
|---|---|---|---|
| slot restart | 1 / 2 / 3 | 106.4 / 103.4 / 103.2 fail | 183.0 / 171.6 / 174.7 |
| slot restart, counter a clock later | 1 / 2 / 3 | 120.5 / 116.2 / 117.8 | 178.7 / 177.4 / 175.4 |
| shared slot sum | 1 | 118.6 | 177.3 |
| scan step 4, lock from the next crossing | 1 / 2 / 3 | 118.0 / 115.9 / 119.6 | 177.1 / 178.5 / 189.5 |
| final (checks only while locked, rescan after a repeated loss) | 1 / 2 / 3 | 109.3 / 107.8 / 113.7 | 173.0 / 158.1 fail / 188.8 |

The final version misses the processing target on seed 2 by 1.9 MHz, at the buffer's read side, and
keeps its word clock above 107 MHz by only 0.8 MHz on that seed. Seeds 1 and 3 meet both targets. The
version before it uses 9,083 LUT4s before packing (1,584 of them carry LUTs) and 4,106 flip-flops.

## Not checked here

Out of context there are no I/O cells, so the IDDR71B-to-fabric and fabric-to-ODDR71B delays and the
left side's route across the die are only in the placed run. nextpnr does not check hold on these
paths, and the cross-domain paths (word clock to processing clock, and the block RAMs' two clocks) are
reported but not constrained. The placed run was made on seed 1 only, and on the netlist before the
last change to the receivers' progress rule. `tests/unit/links/plant_bug.sh` caught all four planted
bugs (check polynomial, slot failures joined by AND, verdict compared at the read, eye centre taken at
the end of the eye).

# Lock entry of the side error counts

The frame buffer now tells the frame of the crossing in which a pair locks from a missing one, so that it
enters neither side error count. `flow/links/run_ooc.sh` was run on three forms of that change and on the
RTL before it (f2d633c), on seeds 1 to 5 where given. The word clock met 107 MHz in every run.

| Version | Processing clock (MHz, 160) by seed | Worst processing path |
|---|---|---|
| before (f2d633c) | 165.62 / 165.62 / 166.78 / 168.41 / 171.44 | RAM output to the tag compare |
| lock bit ORed into the fault (a990c42) | 164.37 / 157.04 fail / 171.61 | lock flags through a 16-input OR into the frame fault |
| lock and usable flags beside the RAM (not committed) | 150.69 / 149.57 / 149.01, all fail | RAM output through two LUTs into the usable flag |
| lock entry under another tag, lock OR at tick 2 (a78d91a) | 164.53 / 158.20 fail / 156.76 fail / 174.03 / 158.86 fail | seed 5: frame slot over the die through the lock OR (5.04 ns of routing) |
| the same with a register per pair and per side (9a2f043) | 167.93 / 174.00 / 158.81 fail / 165.95 / 162.36 | seed 3: the verdict compare into the frame fault, as before the change |

The lock entry keeps the fault path as it was, because it carries the tag of the crossing 32 away and so
faults its frame as a missing entry does. Only the counts need the lock bit, and they can wait: the
failures are now counted two clocks after the compare. The seed-3 miss of 9a2f043 is on a path that the
change did not touch, by 1.19 MHz.
