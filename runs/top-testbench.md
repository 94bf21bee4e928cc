# Top-level testbench runs

## Stand-in top level

The testbench was first run against its own stand-in (`make tb-standin`), which replays the expected
segments with the specification's flagging rules. All 17 scenarios that can run pass, the planted output
bit is caught, and the four stand-in bugs (no flags, one crossing late, flags 13 crossings late, no flag
on clock loss) each fail their run. The four-state run passes on the stand-in and fails when an unknown
output bit is planted. The reset scenarios first failed because Verilator keeps a released net at its
forced level until its driver changes, so a forced reset request stayed high; the hook now forces the
request low for 1 ns before the release.

```
PASS     clean (12 s)
           latency: 16 crossings and 0.470 to 0.549 ns (first frame 399.652 ns)
           fault to flag: bit error on pair 3, line 100, bit 5: 25.45 ns (1.020 crossings) ...
           fault to flag: crossing clock stopped at line 150 for 40 crossings: 12.97 ns (0.520 crossings) ...
21 passed, 1 failed
```

The one failure is `reset_ethernet`, which cannot run.

## Link alignment time

The first receivers scanned about one tap per orbit in the 16-crossing training window of the short
cases, and all 32 pairs aligned after 132 to 138 orbits of 256 crossings, so the warm-up was 145 orbits.
The receivers of commit 63ad5f7 step the tap by four (SCAN_STEP 4). The testbench now reads the board's
`pair_aligned` net, prints the moment every pair is aligned and fails the run if that has not happened
when the first vector frame reaches the pins.

| Run (commit 63ad5f7 unless noted) | Every pair aligned |
|---|---|
| clean, 8 ns phase spread, 100 ppm wander | 269.1 us, 42.1 orbits |
| 24 ns phase spread, 400 ppm over 40 us | 42.1 orbits |
| frames 5 crossings late | 42.1 orbits |
| seed 2, seed 3 with 24 ns spread | 42.1 orbits |
| seed 4 with 400 ppm over 40 us | 281.9 us, 44.1 orbits |
| all 17 scenarios that run, commits ef59c48 and f5d1ff3 | 42.1 orbits each |
| clean and drift, shared-scanner receiver of the working tree on a2c1151 | 40.1 and 44.1 orbits |

The alignment time is set by the scan, which needs about 42 training windows whatever the phases, and a
window more when a pair has to scan again. The warm-up is therefore 56 orbits, 12 orbits (27%) above the
slowest run. The testbench polls the alignment once a crossing, because with the shared-scanner receiver
Verilator never woke a process waiting on a change of `pair_aligned`. A receiver that aligns more slowly fails every scenario with the alignment message, and
`TB_WARMUP` then has to follow it.

## Integrated top level

The run at commit 1871376, with the RTL of the working tree at that time, builds in 103 s.

| Check | Result |
|---|---|
| Counter reset lead for arrival margin 1 on the latest link | -3 on an earlier tree (pair 0 at margin 1); every pair at margin 2 on this tree |
| Link alignment | all 32 pairs at 882 us |
| Data frames | every one flagged idle, because `output_window_fault` stays set after alignment |
| Latency, training frames, lead -3 | 19.35 crossings (16 crossings and 83.6 ns) |
| Latency after a link reset, relock or phase jump | 12.4 to 12.6 ns earlier than after power-up |
| Flagged after a clock stop | 8.79 ns after the first missing edge |
| Flagged after a 10 ns phase jump | 9911 ns, with all-zero words after 21.3 ns |
| Scenarios | 1 passed (planted bug), 16 failed, 1 not run |

The output read point (`OUTPUT_DELAY` 13) sits three crossings late for 16 crossings pin to pin when the
latest link arrives at margin 1, and the output buffer reads outside its written window, so no segment
was compared. The one-word latency step after each word clock restart means the output word phase is
not fixed after a restart. The fault-to-flag figures of the link faults (8.8 to 9.5 ns) are not
meaningful here, because the outputs were already flagged.

## Word phase after restarts

The step of one word after a link reset, relock or phase jump came from the output word numbering in
`output_phase.v`, not from the divider or the gearboxes. Its `word_zero` register has an asynchronous
reset from the divider reset, and that reset is already high when the simulation starts, so no reset
edge and no word clock edge ever applied the reset value at power-up. Verilator started it at 0, the
opposite of its reset value, and every word was numbered one word off until the first restart. The
crossing number was then also sampled in the other word, 1.3 ns before the launch register changed, so
the power-up frames came a crossing late and a word early, 12.5 ns late in all. Commit fe4a2bd gives
the register its reset value as its power-up value, which also matches the device, where the reset is
high at configuration.

The word phase bench (`tests/tb/tb_word_phase.v`) shows it on the primitive models. With the fix the
start of word 0 stays within 0.3 ns, the PLL model's lock offset, and with the power-up value planted
one word off it moves by exactly one word.

| Start | Word 0 at the pad, fixed | Planted power-up value |
|---|---|---|
| power-up | 21.43 ns after the crossing clock edge | 8.96 ns |
| left, right or processing reset | 21.43 ns | 21.43 ns |
| 40-crossing clock stop | 21.14 ns | 21.14 ns |
| 10 ns phase jump | 21.32 ns | 21.32 ns |

On the integrated top level of commit ef59c48 every epoch now lies within 0.5 ns of the power-up
latency, and each epoch is checked against it.

| Epoch (training frames) | Before, commit 1871376 | After, commit ef59c48 |
|---|---|---|
| power-up | 16 crossings and 83.6 ns | 16 crossings and 71.21 to 71.32 ns |
| left or right link reset | 71.0 to 71.3 ns | 70.99 to 71.38 ns |
| processing or output reset, no word clock restart | 83.5 to 83.8 ns | 70.99 to 71.27 ns |
| relock after a 40-crossing stop | 71.3 ns | 71.45 to 71.67 ns |
| relock after a 10 ns phase jump | 71.3 ns | 71.11 to 71.71 ns |

## Output read point

The training frames were timed after power-up on commit 63ad5f7 with the output read point changed in
a copy of `safiro_top.v`, the counter reset lead at -3 and link offset 0.

| `OUTPUT_DELAY` | Latency of the training frames |
|---|---|
| 13 | 18.85 crossings (16 crossings and 71.1 to 71.2 ns) |
| 11 | 16.85 crossings (16 crossings and 21.15 to 21.33 ns) |
| 10 | 15.85 crossings (16 crossings less 3.65 to 3.80 ns) |

Each step of the read point moves the frames by one crossing, and `OUTPUT_DELAY` 11 is the value that
puts them between 16 and 17 crossings. With lead -2 and `OUTPUT_DELAY` 13 the frames come at 17.85
crossings, so that lead would need 12. Note that neither lead gives the latest link the arrival margin
of 1 that the specification asks for: lead -3 shows margin 2 on every pair and lead -2 shows margin 0
on pair 0 and on most others.

## Integrated top level with streamed candidates

Commit f5d1ff3 wires the streamed candidates into the fitters, and its segments now reach the output
buffer before the read point of `OUTPUT_DELAY` 13. The data frames are compared for the first time.

| `OUTPUT_DELAY` (copy of commit f5d1ff3) | Training frames | Data frames of the clean scenario |
|---|---|---|
| 13 | 18.86 crossings | every frame exact, 2.86 crossings late |
| 12 | 17.86 crossings (16 crossings and 46.25 to 46.36 ns) | all 592 compared frames exact, 1.86 crossings late |
| 11 | 16.86 crossings (16 crossings and 21.28 to 21.45 ns) | every data frame flagged, window fault |

The pipeline therefore needs one to three ticks less before `OUTPUT_DELAY` 11 carries data. With the
outputs no longer flagged throughout, the fault-to-flag figures of the full run mean something.

| Fault (commit f5d1ff3, `OUTPUT_DELAY` 13) | First flagged bit | Other result |
|---|---|---|
| bit error or stuck pair on the left side (pairs 3 and 7) | 58.73 ns, beyond 49.9 ns | |
| bit error, slip or stuck pair on the right side | 46.86 ns | |
| 40-crossing clock stop | 9902.9 ns | all-zero words after 8.83 ns |
| 10 ns phase jump | 9912.9 ns | all-zero words after 8.83 ns |

Three other failures came up. In the drift scenario (24 ns of phase spread, 400 ppm of wander) the idle
frame of crossing 239 read 0204081 in segment 1 in three orbits of the warm-up, a single one in the last
bit of every pair. That was the testbench's trigger receiver, which placed each sample by extrapolating
an old bit boundary with the current bit period, and over the 3,360 zero bits of an idle orbit that
drifted by more than a bit at 400 ppm. The receiver now steps its boundary by the current period once a
bit, and the drift scenario compares every frame exactly (0 mismatches, latency 71.17 to 71.22 ns).
The stand-in runs still pass, and the spread of their latency shrinks from 0.470 to 0.549 ns to 0.499
to 0.509 ns. After a slip or a stuck pair the training frames of crossings 240 and 241, within two
crossings of the last corrupted frame, were sent as training while the testbench required them
flagged. The specification's output frame section has the outputs send training in the window, so the
testbench now requires no flag there, and both scenarios then show no mismatch but the latency. In the
link reset scenarios 34 frames around the reset read all zeros, which the next section explains. The
`tb` target, built with the probes, ran in 986 s under a load of 23 to 42.

## Output read point 11 with the 14-tick engine array

Commit bd59d4c sets `ENGINE_LATENCY` 14 and `OUTPUT_DELAY` 11, and the full run on commit 201f312 puts
every frame at 16 crossings and 21.07 to 21.78 ns. Eight scenarios pass: clean, idle_gaps, stuck_high,
arrival_offset, arrival_offset_5, reset_processing, reset_output and commands, and the planted bit is
caught. The latency of every epoch lies within 0.5 ns of power-up.

| Scenario | Result on commit 201f312 | Cause |
|---|---|---|
| bit_errors, stuck_low | left pairs 3 and 7 flagged after 58.73 ns | the left side's failing-frame path |
| slipped_pair, stuck_low | training frames of crossings 240 and 241 not flagged | testbench rule, changed in commit 8f26ec9 |
| drift | idle frame of crossing 239 misread | testbench receiver, fixed in commit bd00656 |
| reset_left, reset_right | 16 frames due flagged and 17 near them read all zeros | the link reset restarts the shared edge clock |
| relock, phase_jump | flagged after 9853 and 9863 ns, all zeros after 8.83 ns | the output path's clock-fault force |

A left or right link reset holds the edge clock sequencer in `clock_generation.v`, so with the shared
edge clock it stops the output serializers as well. From the frame sent at the reset to about 68
crossings later the outputs are dead (all zeros), where the specification asks for flagged idle. A
link reset only has to reset the word logic, and the sequencer needs to restart the edge clock only on
a loss of lock. That change was tried in a copy but not committed, because the pin test
(`tests/pins/tb_clock_generation.v`) expects a link reset to raise the gearbox reset.

The suite ran in 23 min 12 s, of which 840 s went to building the model while the load stood at 30
and another -O2 build of the same model ran beside it.

## Shared-scanner receivers

Commits d795ab2 and 26c0897 share one eye scanner per link side. On commit 8f26ec9 every scenario fails
the alignment check: two to nine pairs are still unaligned when the vectors begin after the 56-orbit
warm-up (for example `11011111111111101111111111111110` in the reset scenarios), and the outputs stay
flagged. With a 200-orbit warm-up the clean and drift runs still had unaligned pairs after 160 orbits,
when the runs were stopped, and seed 3 aligned every pair after 72.1 orbits. A version of the same
receiver in the working tree on commit a2c1151 had aligned after 40.1 and 44.1 orbits. The warm-up stays
at 56 orbits until the receivers align reliably, because a longer one would triple the suite time and
still fail the clean run.

## Clock restarts after a relock only

A loss of lock of a crossing-fed PLL held `edge_clock_sync` in reset, so the CLKDIVF and the ODDR71B
gearboxes stayed in reset from the loss of lock until the relock, about 5.3 us after the clock returned.
The word clock stopped with them, and neither the framer's missing-edge detector nor its lock
synchronizer could act. The outputs sent a dead line, and the first flagged word came only after the
restart, 9.9 us after the fault. A left or right link reset held the same sequencer, because with the
shared edge clock the link restart also stopped the output serializers, for 68 crossings.

The sequencer now waits until every PLL has locked and then runs the same stop, divider reset and
restart sequence as at power-up. A loss of lock clears `ready` at once, which holds the word logic and
the output framer in reset, but leaves `gearbox_reset` low, so the edge and word clocks run on the PLL
outputs and the framer sends flagged idle. The divider reset rises at step 30 of the sequence, so the
word clock stops for 18.3 crossings (456 ns in the pin test) after the relock. A link reset resets the
word logic of both sides together and no longer reaches the sequencer. The proposed copy of
`clock_generation.v` did this for the shared clock only and still restarted the clocks at once on a
loss of lock. With separate clocks it kept the link reset in the sequencer, which would stop the output
serializers on a right link reset there too, so the link resets are now out of the sequencer in both
arrangements.

The behaviour while unlocked rests on the PLL model's holdover, in which the outputs keep their last
frequency for 10 us after the reference stops and keep running through a phase jump. No Lattice
document available to the project states it, and a stop longer than the holdover still leaves the
outputs dead until the relock. The primitive models are unchanged.

The pin test now checks that a link request leaves the word clocks running and restarts no divider,
and that through a 40-crossing stop and a 10 ns jump the word clocks run while unlocked, no divider is
reset before the relock and each divider is restarted exactly once after it. A link request planted
into the sequencer and a divider reset planted at the loss of lock are each caught on 4 of 4 seeds.

The pairs of the committed tree align only when the frames arrive late (next section), so the four
scenarios were run with `+arrival_offset=3` and a 48-orbit warm-up on the tree before the change
(ef53329) and after it (8873296).

```
fault to flag: crossing clock stopped at line 150 for 40 crossings: 33.78 ns (1.354 crossings) from the first missing clock edge to the first flagged bit
fault to flag: crossing clock jumped 10000 ps at line 150: 46.25 ns (1.854 crossings) from the first missing clock edge to the first flagged bit
frames: 15426 received, 4964 exact, 920 training (40 more near faults unchecked), 16 flagged as required, 9484 flagged where allowed, 0 dead where allowed, 1 unmatched, 0 pair frames dropped
```

| Scenario, arrival offset 3 | Before, ef53329 | After, 8873296 |
|---|---|---|
| relock, first flagged bit | 9851.36 ns (394.8 crossings), one frame cut short | 33.78 ns (1.354 crossings), pass |
| phase_jump, first flagged bit | 9861.36 ns (395.2 crossings) | 46.25 ns (1.854 crossings), pass |
| reset_left, reset_right | 16 frames due flagged and 17 near them all zeros | all 16 flagged, none all zeros, pass |
| latency after the relock | 21.593 to 21.595 ns | 21.593 to 21.595 ns |
| latency after a link reset | 21.303 to 21.305 ns | 21.303 to 21.305 ns |

The same five scenarios were also run at arrival offset 0 on a copy of commit 201f312, whose receivers
have one eye scanner per pair, with the new clock generation and this testbench. Every pair aligned
after 42.1 orbits, and clean, relock, phase_jump, reset_left and reset_right all pass, with the same
33.78 and 46.26 ns to the first flagged bit.

The power-up latency is 16 crossings and 21.301 to 21.304 ns in every run, and each epoch stays within
0.3 ns of it. The clock stop is caught by the missing-edge detector. The phase jump is caught by the
loss of lock, which reaches the pins through the framer's content register and the serializer, so it
leaves only 3.6 ns of the two crossings. The "fault to dead line" of 8.83 ns that these runs print is
the first empty frame after the fault, not a dead line.

## Alignment of the committed receivers

The receivers of commit 8eb1429 were reported to align in 38 orbits in their unit testbench. On the
top level of commit 8873296 with a 200-orbit warm-up they do so only when the frames arrive late.

| Run, 200-orbit warm-up | Every pair aligned |
|---|---|
| arrival_offset (3 crossings), arrival_offset_5 | 38.1 orbits, both pass |
| clean, seed 1 | pair 29 unaligned after 200 orbits |
| clean, seeds 2 and 3 | pair 13 unaligned after 200 orbits |
| drift | pairs 0 to 3, 6 and 12 unaligned after 200 orbits |

The warm-up is now 48 orbits, 9.9 orbits (26 %) above the 38.1 orbits measured. Every scenario at
arrival offset 0 fails on the alignment check whatever the warm-up, which is a receiver fault.

The suite ran on commit 225bd1c in 1159 s, and the same model then ran every scenario with
`+arrival_offset=3` added.

| Scenario | Suite, arrival offset 0 | Arrival offset 3 |
|---|---|---|
| arrival_offset, arrival_offset_5 | pass | |
| clean, idle_gaps, bit_errors, slipped_pair, stuck_low, stuck_high, drift | pairs unaligned, listed misses | pass |
| reset_left, reset_right, reset_processing, reset_output, relock, phase_jump, commands | pairs unaligned, listed misses | pass |
| reset_ethernet | not run | not run |
| planted_bug | fails, but on the alignment | fails on the planted bit |

```
== results (verilator)
PASS     arrival_offset (183 s)
           alignment: every pair after 38.1 orbits of the 48-orbit warm-up
15 scenarios failed or could not run and are listed misses (see the README's known issues)
5 passed, 0 failed
```

At arrival offset 3 the link faults reach the first flagged bit after 46.25 ns on the left side (pairs
3 and 7) and 46.86 ns on the right (pairs 20, 22, 25 and 31). On the same commit the stand-in suite
passes 23 of 23 with `reset_ethernet` listed, and the four-state run passes on the real top level
(1008 output changes, no unknown output or control group) and fails with the planted unknown control net. `tests/tb/known_misses.txt` lists the
14 failing scenarios with the alignment as their reason, and `reset_ethernet` as before.

## Four-state run

The Ethernet files of commit ef59c48 declare their names before use, and the four-state run builds and
passes on the real top level of commits ef59c48 and f5d1ff3. The run now also checks 16 groups of
control nets (resets, locks, tick and counter, timing commands, alignment, side forces, frame and map strobes, segment strobe, output
flags, event and register handshakes, Ethernet handshakes, clock status) once per crossing from 20 us
on.

```
smoke run: 1078 output changes after 20000 ns, 0 unknown output events, 0 control groups seen unknown
RESULT: PASS
```

No output pin and no control group was unknown after reset in the 60 us run on either commit. The two
runs of `make tb-icarus` take 7 min 24 s. A 30 us run with `+plant_unknown_control`, which drives
`segment_flagged` unknown for four crossings, fails as it must.

```
[21000.0 ns] planted: unknown level on a control net
[21023.0 ns] ERROR: unknown control net after reset: segment_strobe
smoke run: 308 output changes after 20000 ns, 0 unknown output events, 1 control groups seen unknown
RESULT: FAIL (1 errors)
```

## Suite time

The `tb` target now builds the model once at -O2, runs the 17 scenarios that can run eight at a time
with the two-pass scenarios first, and warms up for 56 orbits instead of 145. A scenario is about 60 to
70 orbits long instead of 150 to 160. Alone on the machine the clean scenario takes 135 s at -Os, and
-O2 runs a 12-orbit scenario in 24 to 28 s against 32 to 40 s at -Os. Built side by side under a
load of about 25, the model took 784 s at -O2 and 711 s at -Os. Both
targets ran side by side on commit ef59c48, as `make test` runs them, while other jobs shared the 15
cores.

| Target | Before (145 orbits, -Os) | Load about 10, -Os | Load 25 to 29, -O2 |
|---|---|---|---|
| `make tb` | scenarios of 330 to 550 s, most of the suite's 27 minutes | 9 min 43 s (build 90 s, scenarios 122 to 189 s) | 13 min 0 s (build 243 s, scenarios 103 to 257 s) |
| `make tb-standin` | not timed | 1 min 30 s | 3 min 12 s |

With eight jobs the 17 scenarios run in three rounds, the last holding the planted bug alone.

## Not run

- `reset_ethernet`: no register requests an Ethernet reset alone, and the testbench has no RGMII host
  model for the register access after it.
- The gate-level run: no netlist was given, and Yosys has only a black box for `MULT18X18D`.
- Commits df8306e to 646ed6f: the top level did not build between the fitter interface change and its
  wiring in the top level.
- Any scenario at arrival offset 0 with the committed receivers aligned, which they never are there.
  The clock fault and link reset scenarios ran at offset 0 only on the copy of commit 201f312.
- A clock stop longer than the PLL holdover, and phase jumps of other sizes than 10 ns. A later edge
  by 10.6 to 12.5 ns that the missing-edge detector misses would reach the pins through the loss of
  lock later than two crossings.

## Suite run on the rebuilt design

`make test` from a clean clone with an empty HOME passed on commit b9e0f74 in 1,385 s (23 minutes, with
two whole-design placements running beside it). Every top-level scenario but two passes on the real top
level: `reset_processing` fails on one frame and `reset_ethernet` cannot run.

| Check (commit b9e0f74) | Result |
|---|---|
| Every pair aligned | 39.1 orbits at arrival offset 0, 38.1 at offsets 3 and 5, of the 48-orbit warm-up |
| Latency, power-up | 16 crossings and 21.299 to 21.305 ns |
| Latency after link, processing and output resets | 16 crossings and 21.300 to 21.305 ns |
| Latency after a relock (clock stop, 10 ns phase jump) | 16 crossings and 21.593 to 21.595 ns |
| Left link fault (bit error, stuck pair) to first flagged bit | 46.25 ns |
| Right link fault (bit error, slip, stuck pair) | 46.86 ns |
| Crossing clock stopped for 40 crossings | 33.78 ns |
| 10 ns phase jump | 46.25 ns |
| `reset_processing` | one frame (crossing 2 of line 274) carries `8e4c94c` where the model expects no segment, also at arrival offset 3 |

The stale segment after a processing reset comes from the processing path, since every pair is aligned,
and its cause was not found. It passed on commit 225bd1c, before the latest engine and fitter changes.

## Suite run after the flip-flop cuts, and the test orbit of 300

`.ci/run` from a clean clone, with an empty environment (`env -i`, only `PATH` and an empty `HOME`),
passed on commit 7792e79 plus its CI fix in 38 minutes, with five whole-design place-and-route runs and
two unit runs beside it. Every runnable top-level scenario passes, `reset_processing` included, and
`reset_ethernet` still cannot run. The planted-bug check caught 3 of 3.

| Check (commit 7792e79) | Result |
|---|---|
| Every pair aligned | 39.1 orbits of the 48-orbit warm-up |
| Latency, power-up, resets | 16 crossings and 21.300 to 21.305 ns |
| Latency after a relock | 16 crossings and 21.301 to 21.595 ns |
| Left link fault (bit error on pair 3, stuck pair 7) to first flagged bit | 46.25 ns |
| Right link fault (bit errors on pairs 20 and 31, slip, stuck pair 22) | 34.38 ns |
| Crossing clock stopped for 40 crossings, 10 ns phase jump | 33.78 ns |

The processing reset passes because the latency buffer now faults the first frame after a jumping counter
load, which had been read at the old count (the stale segment was crossing 229's hits under crossing 0).
The right side's faults are flagged a word sooner because its force no longer leaves a register.

The case `tests/cases/orbit300_short` (orbit 300, training window 16, written by
`tools/make_vectors.py --case orbit300_short`) has the remainders of the real orbit modulo 16 and 64,
which the output buffer's reuse limit and the latency buffers' tags wrap on. `make tb-orbit300` ran
clean, idle_gaps, reset_output and reset_processing on it at commit 7792e79: all four pass, 16 crossings
and 21.302 to 21.305 ns, with every pair aligned after 37.1 orbits. This run is outside CI.

## Link offset procedure over a crossing of front-end phases

The top-level testbench ran the specification's link offset procedure (`+offset_procedure=-2`) with the
latest pair at 34 phases from 0 to 24.5 ns after the crossing clock edge (`+latest_phase_ps`), the other
pairs up to 8 ns earlier, on the model that `TB_PROBES=1 tests/tb/run.sh` builds, on commit aa1257f. Six
of the phases are the CI scenarios `procedure_0` to `procedure_24`; the others were started by hand with
the same settings as `tests/tb/run.sh` (`+counter_lead=-3 +link_offset=0 +warmup_orbits=48`). Every run
passed, so every compared frame came out 16 crossings plus less than one after its first bit at pair 0.

| Pair 0 phase (ns) | Smallest margin at each lead | Lead kept | Latency (crossings) | Pair 0 word window, tap |
|---|---|---|---|---|
| 0.00 | -2: 0, -3: 2 | -3 | 16.7824 | 2, 32 |
| 2.00 | -2: 0, -3: 2 | -3 | 16.7022 | 0, 94 |
| 4.00 | -2: 0, -3: 2 | -3 | 16.6220 | 6, 86 |
| 6.00 to 16.00 (11 phases, 1 ns apart) | -2: 0, -3: 2 | -3 | 16.5419 to 16.1410 | 5, 78 to 0, 34 |
| 16.50 | -2: 0, -3: 1 | -3 | 16.1210 | 6, 86 |
| 17.00 | -2: 0, -3: 1 | -3 | 16.1010 | 6, 66 |
| 18.00 | -2: 0, -3: 1 | -3 | 16.0609 | 5, 94 |
| 19.30 | -2: 0, -3: 1 | -3 | 16.0088 | 5, 44 |
| 19.50 | -2: 0, -3: 1 | -3 | 16.0008 | 5, 36 |
| 19.55 | -2: 0, -3: 0, -4: 2 | -4 | 16.9988 | 5, 34 |
| 19.80 | -2: 0, -3: 0, -4: 2 | -4 | 16.9888 | 4, 94 |
| 20.00 to 24.50 (7 phases) | -2: 0, -3: 0, -4: 2 | -4 | 16.9807 to 16.8004 | 4, 88 to 2, 50 |

The rows not shown (1, 3, 5, 19.40, 19.45, 19.60 and 19.70 ns) follow the same pattern. Below 16.3 ns
pair 0's entry is written two ticks or more before its read, and from there to 28.8 ns between one and
two ticks, where its early flag decides. The boundary lies between 19.50 and 19.55 ns, where the lead of
-3 gives 16.000 crossings: at window 5 the flag needs tap 35 or more.

The same testbench on the RTL of 27a96bb, before the new grading, kept lead -4 at 18 and 19.3 ns, where
lead -3 showed margin 0, and those two scenarios failed with 17.0609 and 17.0088 crossings on every
frame. There the host scenario also failed 7 of its 60 checks, every event's `M` and `N` one low.

At the test orbit of 300 (`tests/cases/orbit300_short`, the build of `make tb-orbit300`, commit 170c5d1,
outside CI), `procedure_0`, `procedure_18`, `procedure_19_3` and `procedure_19_8` pass too: 16 crossings
and 19.520, 1.520, 0.220 and 24.670 ns, so the procedure keeps the same leads there. No run used the full
orbit of 3564 crossings.

## Side error counts

The host scenarios now read `side_errors` (`0x0280` and `0x0281`) after the datagram, and the link unit
testbench reads the frame buffer's four counts at three points. Figures from `.ci/run` on commit
00ca6b3 (RTL unchanged since e30bb2a; Verilator build of the top level, Icarus run of `tb_links` at
seed 1, full length), the same as the runs of `tests/tb/run.sh --only host,host_errors` made before it:

| Run | Left, right: frames failing the check | Left, right: window faults | Expected by the specification |
|---|---|---|---|
| host | 1, 1 | 0, 0 | 0, 0 and 0, 0 |
| host_errors (bit errors on pairs 3 and 9 left, 20 right) | 3, 2 | 0, 0 | 2, 1 and 0, 0 |
| tb_links, two orbits of clean frames after the counter reset | 0, 0 | 1, 1 | 0, 0 and 1, 1 (the counter reset's load) |
| tb_links, after 16 bit errors per side | 16, 16 | 1, 1 | 16, 16 and 1, 1 |
| tb_links, sweep of the latest entry from four ticks to none | 67 counted for 67 failed frames on each side, none of them window faults | | every failed frame once |

The extra count of 1 on each side in both host scenarios was traced with the testbench's board probes
(`TB_PROBES=1`, a probe copy not committed): in the host scenario the last thirteen left pairs lock on the
marker of the training window that ends at 249.9 us, and their lock rises at the word clock edge that
takes crossing 0's word 1. The side check's even slot for crossing 0 then holds only the three pairs
locked before, breaks when crossing 2's terms arrive and writes no verdict, and the frame buffer counts
the missing verdict of that good frame as a frame failing the check. Both host scenarios fail on this
one check alone and are listed misses that allow only that error line, with its exact counts.

Each check was run once on a copy of the RTL with `aligned_right && !window_right` in the frame buffer's
failure flags changed to `aligned_right || !window_right`:

- host: `side_errors` reads 00000001 and 28820001, 10,370 window faults on the right, and the run
  fails outside its listed miss; host_errors reads 00000003 and 28820002 and fails the same way.
- tb_links: window faults 1 and 273 after the clean orbits, 1 and 1,117 after the bit errors, and 747
  counted for 67 failed frames on the right in the sweep; all three new checks fail.
- `tests/unit/links/plant_bug.sh` with `LINKS_PLANTS=window_count` reports the planted bug caught by the
  same three checks.

## Side error counts after the lock entry

A pair that locks on a training window's marker took crossing 0's word 0 before its lock, so it wrote no
latency buffer entry for crossing 0 and the side check no verdict. The frame buffer judged that frame by
the alignment flags at its check, which had already risen, and counted it as a window fault, or, where a
stale entry with the same two tag bits was left (power-up, or a rejoin at the short orbit), as a frame
failing the check. The receiver now gives `data_locking` with that word 1, and the pair writes a lock
entry that carries the tag of the crossing 32 away and a lock bit. The frame faults on the tag, and the
lock bit keeps it out of both counts (commits a990c42, a78d91a and 9a2f043; the last two changed only the
logic's timing, see the link path's out-of-context record).

A new scenario, `host_rejoin`, resets each link side through `domain_reset` in mid-traffic and reads
`side_errors` after power-up and after each rejoin (Verilator, test orbit 256):

| Read (left, right) | RTL of f2d633c | RTL of 9a2f043 |
|---|---|---|
| host: after the datagram | 00000001, 00000001 | 00000000, 00000000 |
| host_errors: after the datagram (2 and 1 planted) | 00000003, 00000002 | 00000002, 00000001 |
| host_rejoin: after power-up | 00000001, 00000001 | 00000000, 00000000 |
| host_rejoin: after the left reset and rejoin | 00010001, 00000001 | 00000000, 00000000 |
| host_rejoin: after the right reset and rejoin | 00010001, 00010001 | 00000000, 00000000 |

`tb_links` (Icarus, seed 1, full length) now resets each link side alone and checks that neither side's
two counts change. On f2d633c the window faults went from 5 and 5 to 5 and 6 through the right reset and
to 6 and 6 through the left, so both new count checks failed (127 passed, 5 failed). On 9a2f043 the counts
stay at 248 and 285 frames failing the check and 1 and 1 window faults through both resets (129 passed,
3 failed, the three listed misses); the window fault of each side is the counter reset's load. The mend
also removes four window faults and one frame failing the check per side that the earlier slip, stuck
pair and resync rejoins added, which the testbench does not check one by one.

`tests/tb/run.sh --only clean,bit_errors,reset_left,reset_right,reset_processing,relock,host,host_errors,host_rejoin`
passed on 9a2f043 (11 passed, 0 failed, 198 s). `plant_bug.sh` gains `lock_count`, which clears the lock
exclusion, and it fails the right side's rejoin check; `window_count` follows the failure flags' line.

In `host_rejoin` both sides rejoined at the second training window after their release (at the first,
left pairs 0 and 15 and right pairs 17, 19 and 31 did not lock), on the RTL before and after the mend.
The scenario prints the window count and does not require the first window. The cause has not been traced.
