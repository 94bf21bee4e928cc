# safiro-csc segment trigger board

This repository holds the production image of the segment trigger board of one six-layer cathode strip
chamber: an LFE5U-85F, speed grade 8, CABGA381. Every crossing the board receives a 448-bit hit frame on
32 LVDS pairs, finds displaced and delayed muon segments by pattern matching, fits them in position and
time, and sends the best two on four LVDS pairs 16 crossings later. It keeps the raw frames for level-0
accepts and serves readout and the host's register bus over gigabit RGMII.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, the
pins in `doc/pins.rst` and the fixes made to the plan in `doc/design_review.rst`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI suite: lint, model tests, pin check, every unit testbench, the top-level testbench, synthesis and packing of the whole design, then the planted-bug check |
| `make model` | Murphi model checks of the register protocol (needs the `rumur` package; outside CI) |
| `make efficiency` | segment-finding efficiency of the model on 10,000 generated tracks per bank |
| `make vectors` | rewrites the test vectors in `tests/cases/` from the model |
| `make skeleton` | places and routes the I/O skeleton on the committed pin file |
| `make tb`, `make tb-icarus`, `make tb-gate` | the top-level testbench, its four-state run and its netlist run (synthesized at the test orbit) |
| `make tb-coverage`, `make tb-orbit300` | the testbench's line coverage against 90%, and four scenarios at a test orbit of 300 crossings |
| `make pnr`, `make dp16kd-check` | place and route of the whole design on four seeds with the timing and crossing checks (heap placer and router2 by default; `PLACER`, `ROUTER`, `THREADS`, `SEEDS`, and `ROUTE=0` to place only), and the block RAM model against synthesized memories |

CI runs `.ci/run`, which installs pytest and calls `make test`. The tools it expects on the machine are
Yosys with `synth_ecp5`, nextpnr-ecp5, ecppack, Verilator 5 and Icarus Verilog 13. Build products go to
`build/`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | the design, top level `rtl/safiro_top.v`; `rtl/generated/` holds tables written by `tools/` |
| `constraints/safiro.lpf` | the pin file, frozen |
| `bank/` | the pattern banks, written by `tools/make_bank.py` |
| `model/safiro_model/` | the bit-exact Python model |
| `formal/` | Murphi models of the register protocol |
| `tests/` | model tests, primitive simulation models, unit and top-level testbenches, cases and planted bugs |
| `flow/` | lint, synthesis, packing, out-of-context and skeleton scripts |
| `runs/` | records of the runs that decided something |

## Status

The suite's results below come from `.ci/run` on commit `f60d518` (a clean clone, run with an empty
environment and HOME, every check passing or a listed miss, 17 minutes beside a place and route run). The other
figures come from the run records named in each row, each of which names its own inputs. A row says met
only where the run was done in full.

| Target | State | Figure and run |
|---|---|---|
| Segment-finding efficiency of at least 95% on tracks with four or more hit layers | met in the model | 99.69% of 10,035 tracks, grown bank 99.56%, every miss listed (model efficiency run) |
| RTL matches the model frame for frame | met in simulation | every data frame of the 26 runnable top-level scenarios matches the model, the processing reset included, and four scenarios at a test orbit of 300 (top-level testbench run); the unit testbenches match the model |
| Latency of 16 crossings | met in simulation | 16 crossings plus less than one on every compared frame at the link offset that the specification's procedure sets, at 34 phases of the latest pair over a whole crossing: 16.0008 to 16.9988 crossings, with the boundary between 19.50 and 19.55 ns after the crossing clock edge, on commit aa1257f (top-level testbench record, link offset procedure; six of the phases are CI scenarios); 16 crossings and 19.52 ns at the testbench's default phase; the stages take 47 of the 48 ticks at the earliest arrival (top-level testbench run; specification, section Latency). The boundary rests on the primitive models' delays (known issue 44) |
| Latency identical after every reset and relock | met in simulation | within 0.01 ns of power-up after link, processing and output resets and 0.29 ns later after a relock, inside the primitive models' lock tolerance, on commit 1be658e (top-level testbench run) |
| Flagged idle within two crossings | partly met | clock stop 44.47 ns, 10 ns phase jump 31.99 ns, right link faults 32.60 ns, left link faults 44.47 ns at the testbench's phases on commit 1be658e, and flagged idle held through every relock; by derivation the right side check takes 27.6 to 41.5 ns and the left 40.1 to 54.0 ns over all word positions and taps (top-level testbench run; link unit testbench; specification, section Flagged idle) |
| The whole design fits the device | met in placement | 73,792 TRELLIS_COMB (88%), 43,184 flip-flops (51%), 191 DP16KD (91%), 28 MULT18X18D on commit 9a2f043, placed by the heap placer in 31 to 35 minutes on four seeds; the static placer no longer legalises at this size (whole-design place and route record) |
| Every clock met, hold too, on four seeds | not met | the design does not route: on 9a2f043 router2's overuse stops falling at 96,282, 73,186, 80,709 and 88,642 wires on the four seeds, at 88% of the LUT4 sites; the placement estimates are 48.39 to 55.87 MHz for the processing clock, 54.68 to 61.96 MHz for the word clock, 85.33 to 94.81 MHz for the Ethernet clock and 118.29 to 158.28 MHz for the RGMII receive clock, and the sign-off's crossing report and timing summary fail for want of a routed seed (whole-design place and route record) |
| Every port has its pin and I/O standard | met | the pin check against the device database and the I/O skeleton run, which routes and packs with every clock met on four seeds |
| Register protocol model-checked | met | both Murphi models pass and seven bad variants fail (register protocol model run); the ten counterexample cases replay and pass in the host interface testbench |
| Planted bugs caught by the checks | met | 3 of 3 caught (planted-bug table) |
| Readout at 200 kHz of accepts | met at unit level | the level-0 unit sustains 200 kHz with a peak of 10 events waiting; 55 in the worst burst the assumed trigger rules allow (level-0 run) |
| Four-state run shows no unknown control output after reset | met on the real top level | no output pin and none of 16 groups of control nets unknown from 20 to 60 us, and a planted unknown net fails (top-level testbench run, on an earlier commit); outside CI |
| Line coverage of 90% | met | the top-level testbench covers 95.74% of the RTL's procedural lines (3,058 of 3,194, constant functions left out), 97.40% with the Ethernet and level-0 unit testbenches merged, on commit f045af0 with the waiver of the link receiver's new constant function (`make tb-coverage`, coverage record); the host side: `ethernet_receive` 86.0%, `processing_registers` 75.4%, `register_bus` 92.6% |
| Netlist smoke test of the whole design | met at the test orbit | clean passes and planted_bug fails as it must on the netlist of 6bc0ecc synthesized at orbit 256 (coverage record, `make tb-gate`); outside CI |
| Crossing report with routed delays, full-length Verilator runs | not run | the crossing check (`flow/full/crossing_report.py`) and the four-seed flow (`make pnr`) exist and fail on bad input, but no routed run exists, so both failed on 9a2f043 with nothing routed to read; on the placement estimates of 7fc859a every listed pair was within its bound |

## Known issues

Each item gives the reason and the run or test that shows it. Failing tests stay in the suite as listed
misses (`tests/tb/known_misses.txt`, `tests/unit/known_misses.txt`), and the
suite reports them by name.

Targets not met

1. The design does not route. On the final netlist (commit 9a2f043, 88% of the LUT4 sites) router2's
   overused wires fall to between 73,186 and 96,282 on four seeds in four or five iterations and then rise
   again, as on every netlist since 7fc859a (about 75,000 there); router1 stalled with most of its arcs left
   on earlier netlists. The congestion lies over the whole die in the short H02 and V02 wires. The placer
   spreads single engines and a fitter lane over the whole die: nets inside one engine run up to 160 tiles,
   and 1,805 nets of the engine array and 1,638 of the fitters span 40 tiles or more (long-net report of
   5c457ea). Four floorplans that hold each engine and lane in a block of its own found no legal placement
   with the heap placer (`flow/full/floorplan_blocks.py`, outside the build and CI, run on commit 5c457ea).
   Shrinking alone is not enough either: with half the engines (63% of the LUT4 sites) router2 came down to
   7,716 overused wires and then rose. The engine array takes about 37,500 TRELLIS_COMB against an estimate
   of 23,100 and the fitter array 13,800 against 9,000 (whole-design place and route record).
2. No clock meets its target in placement. The estimates of 9a2f043 on four seeds are 48.39 to 55.87 MHz for
   the processing clock (target 120.24), 54.68 to 61.96 MHz for the word clock (80.16), 85.33 to 94.81 MHz
   for the Ethernet clock (125), and 118.29 to 158.28 MHz for the RGMII receive clock (125, met on three
   seeds). Every unit meets 160 MHz or close to it alone. nextpnr names no path before routing, and the
   long-net report points to the spread of single units over the die as the loss.
3. Out of context the engine array reaches 164.6 and 154.9 MHz on two seeds (160.6 on a third) against
   the 160 MHz margin target, limited by the first pick-tree stage inside one engine where the placer
   spreads the engine over about 30 columns, and 149.6 MHz with the grown bank; the fitter array reaches 161.4 and 151.9 MHz, limited by the
   start selection into an unregistered multiplier input; the hit maps fail 160 MHz on two seeds of four
   (140.2 and 153.4 MHz) on the route from a calibration block RAM to its output register; the link path
   misses on one seed of five (158.81 MHz on commit 9a2f043, the verdict compare into the frame fault).
4. The left side check's failing-frame path takes 40.1 to 54.0 ns by derivation (52.13 to 52.27 ns at the
   link testbench's word position 6), above two crossings for large word positions and DELAYF taps, because
   its force must leave a register midway to cross the die (link unit testbench, two listed misses). The
   right side's force reaches the serializers without a register and takes 27.6 to 41.5 ns.
5. Area against the estimates: the engine array takes 37,572 TRELLIS_COMB (estimate 23,100), the fitter
   array 13,761 (9,000), and the link path grew by about 670 with the eye probe. The hit maps hold 9,213
   flip-flops against an aim of 9,000.

Tests that fail or cannot run

6. The Ethernet reset scenario cannot run, because no register bit requests an Ethernet reset alone and the
   top level has no net to force in its place. The host scenario reads one datagram of seven events and never reaches the
   datagram timeout, truncation, retries, a second client or an Ethernet reset. No scenario sends an accept
   on the last crossing of an orbit. Verilator counts no continuous assignment in the coverage.
7. The netlist smoke test runs at the test orbit of 256, not at 3564, without timing, and the I/O and
   clock primitives use the project's own models in both the RTL and the netlist run. Its Verilator build
   takes about 45 minutes and 4.3 GB, so it stays outside CI. Verilator reports 18 combinational-loop
   warnings on the netlist (bit loops inside vectors of the fitter lanes and the engine merge).
8. The grown-bank and calibrated cases have not been run at the top level. The test orbit of 300, whose
   wrap remainders match the real orbit, runs four scenarios outside CI and no unit testbench.
9. In the link testbench the first of two moved pairs rejoined 11.3 orbits after its loss against the
   testbench's 11 (one scan and four orbits), since the counter-reload step ran before it (listed miss).
   With the margin steps added ahead of it the loss comes later and it rejoins after 9.3 orbits, the
   second, queued behind the shared scanner, after 14.3; the rescan waits for training windows, so the
   figure moves with the loss time and the check stays listed. The check that a pair's margin follows its
   entry 12 crossings after it rejoins fails (listed miss, known issue 40).

Weaknesses found by tests, reviews and reasoning

10. A crossing-clock stop or phase jump is flagged through the loss of lock of the crossing-fed PLLs, which
    relies on the PLL model's holdover. After every lock the edge clock is parked from the word clock for a
    few crossings and restarted at a crossing clock edge, with the serializers holding a one, so the outputs
    stay at flagged idle through the relock. This assumes that the CLKDIVF and the gearboxes keep step
    through a stop and a loss of lock, and that an ODDR71B holds its last bit while stopped; no Lattice
    document available states either, and the models share the assumptions (specification, section Edge
    clock start). A lock lost during the first start, before step 40, keeps the word clock stopped until
    the next lock. The clock stop is flagged after 44.47 ns, 5.4 ns inside two crossings, and the 10 ns
    jump after 31.99 ns (top-level testbench on commit 1be658e).
11. In the output training window the link forces are masked, so a pair lost early in the window is flagged
    only after the window, up to 60 crossings later. Rescans queue behind a side's one eye scanner, so a
    second pair lost while a scan runs rejoins after up to about 16 orbits (15.3 in the link testbench).
12. The frame buffer's verdict memories are written and read asynchronously in two clocks with no routed
    bound; the read path alone takes 4.45 ns against 4.16 ns left at a lead of 0, and a verdict that fails
    for a whole orbit can match the passing word of the orbit before. Torn reads are argued, not simulated.
13. The output buffer's LUT RAM is written in the processing clock and read by the word clock 7.9 to
    10.8 ns later over every edge clock phase of the primitive models (output phase testbench on commit
    1be658e), a bound that the router does not time. The same margin holds the crossing number that the
    word clock samples.
14. The fitter's weights are read by the rematch's layer mask while the positions come from the hit store.
    They agree only when the maps and hits come from the same frames, and nothing checks it.
15. The carry chains that compare every stored hit with its window use CCU2C cells with `INJECT1`, whose
    behaviour is taken from the Yosys and f4pga cell models. nextpnr warns that MULT18X18D cells with mixed
    input registers are unsupported and times them as unregistered.
16. Ghost cancellation is not iterated, so a cancelled four-layer candidate beside a six-layer track can
    still cancel a real track four keys further on, which then comes one crossing late.
17. A track within four keys of a kept track one crossing later is reported two crossings late. Two tracks
    on one key two crossings apart are found only 32% of the time, because the rematch can take the later
    track's hits.
18. A track split over two crossings, with three layers in the first and a noise hit in a nearby window, can
    be reported a crossing early (0.3% of tracks at the assumed noise, 3.6% with a noise hit injected on the
    road).
19. The tie-break favours the straighter pattern, so a noise-assisted straight pattern on a neighbouring key
    can beat a steep track and the fit then uses the wrong hits.
20. The fitted time offset reads 0.46 quarter crossings low on average, because both shifts round down.
21. Matching uses raw half-strips, so calibration offsets lower the efficiency (98.59% at three eighths).
22. The register protocol models leave out values, timeouts, status reads and liveness, and their bounds are
    two clients with two requests each. Sequence numbers are not modelled past a wrap. The register server
    reads its four client records through one comparator and waits for an empty execute stage, a stronger
    stall than the modelled pipeline, and that arrangement has not been model-checked.
23. The readout counters stay in the processing clock and are not yet in the Ethernet registers. The side
    checks' own failure counts, the output window fault and the missing-edge flag reach no register.
24. The primitive models of IDDR71B, ODDR71B, CLKDIVF, ECLKSYNCB, MULT18X18D and DP16KD rest on assumptions
    where no Lattice model or document was found (start window, 8 UI serializer delay, ALIGNWD slip of two
    bits, PLL holdover and lock, signed product rule; for the block RAM: an output-register reset clears
    only that register, a 36-bit read uses port B's controls, a deselected port holds its output, port
    collisions are not reported, and the data and address inversion settings are not modelled). The PLL
    model has no jitter. Each model's testbench shares its assumptions, so it catches regressions, not a
    wrong reading of the device.
25. nextpnr does not check the skew between the bridged edge clock and the word clock at the right side's
    I/O cells, nor any path between PLLs, so those crossings rest on the clock crossing table and the
    testbenches.
26. The timing pair is sampled without a DELAYF, so its phase against the processing PLL's 40 MHz output
    needs a board-level timing budget, and the RGMII budget rests on the PHY's internal delays, which are
    assumed.
27. The RGMII receive timing is not verified: the clock insertion delay at the IDDRX1F is unknown and may
    need DELAYG cells, and transmit hold at the pins has no margin against RGMII 2.0. MDIO is not built, the
    board's MAC and IPv4 addresses are fixed in the image, outgoing UDP checksums are 0, and the readout
    host must be on the board's network, because the board finds it by ARP. The Ethernet clock keeps less
    than 4% of margin out of context on two of four seeds.
28. The ring buffer assumes consecutive frame crossing numbers, and an idle that the output word clock
    forces directly is not recorded in the event status.
29. The top-level testbench reads internal net names of the top level, and its warm-up of 48 orbits is fixed
    (39.1 orbits measured plus 23%), not ended by the board's own alignment.
30. The pairs of a side must lie within three words (37 ns) of each other (specification, section Training
    and alignment). With a wider spread the side's frames fail their check while its pairs align, beyond
    about five words the eye scan fails too, and no status field names the spread as the cause. A pair whose
    scans keep failing is rescanned forever with no status field that says so.
31. The hit maps' bins are set through their local set inputs, one net a bin (1,344 nets), which costs the
    legaliser moves because a logic tile shares one local reset, and a processing reset must last at least
    three clocks to shift the bins empty, which the three-stage reset synchronizer gives exactly.
32. Every crossing counter load that jumps, as after a processing reset, faults one frame on each side and
    adds one window failure to each side's count.
33. The link status registers are refreshed one pair at a time, so a read can be up to about 3 us old.
34. The eye probe after a lost lock passes pairs up to about 0.38 ns off centre, never sees a pair that
    keeps its lock, and may send well-centred pairs to a rescan on a real eye narrower than the testbench's;
    in the short test orbit a probe failure would cost a 32-orbit scan, which no scenario reached.
35. The fitter assumes that the hit maps hold their maps, hits and failed flag from one map strobe to the
    next and that strobes come exactly three ticks apart, and the engine array samples the look-back map one
    tick after the strobe and queues at most five crossings (specification, section Hit maps). The fitter's
    late-time table relies on late times of -7 to 23, which every time code and signed calibration gives.
36. From configuration to the first edge clock start the output lines are low, because the ODDR71B is held
    in reset and cannot drive high there, so a trigger receiver reads no segment, not flagged idle, until
    then.
37. The word phase rests on the delays from the park flag and from the resume pulse to the ECLKSYNCB's
    STOP input against the edge clock edges, which no constraint times. A route within the PLL phase error
    of a falling edge could move the latency by 3.56 ns from one lock to the next.
38. A loss that starts between the two words of a frame leaves word 0 with data and word 1 forced to ones.
    The specification has the receiver read such a frame as flagged idle; the trigger must follow that
    rule, since the frame mixes real bits and forced ones.
39. Every board has the same MAC and IPv4 address, so two boards cannot share a network. The PHY
    management pins are not used (`mdc` low, `mdio` at high impedance). A readout
    host that never answers ARP makes the closed datagram stores wait, so events back up instead of being
    dropped. The PHY's reset width of 1 us is assumed, and `phy_reset_n` is not driven during
    configuration.
40. The arrival margin in `link_status` does not show the link from the crossing before the training
    window to the window's end: it reads 0 there, and at the full orbit it reads 2 in the window's last 16
    crossings, whose buffer entries match those written 64 crossings earlier (an Icarus run of the link
    frame buffer, not committed). For the same reason, up to 16 crossings after a pair rejoins, a slot
    that it has not rewritten yet holds an entry written a multiple of 64 crossings earlier whose two tag
    bits match, so the margin shows 2 for a pair written 0.6 tick before its read (link unit testbench,
    listed miss). The frame itself still faults then, on its side check verdict, whose tag is eight bits.
41. A calibration write is refused or accepted once, at its check cycle; a select that changed in the two
    clocks between the check and the table write would not cancel an accepted write. The register bus
    cannot do that, because the next access starts only after the answer has crossed to the Ethernet clock
    and back, but no test covers it.
42. The top-level testbench checks the pins for runs of zeros only between a clock fault and the rejoin;
    link faults rely on the frame checks through its receiver. Its forced-word check pauses from a phase
    jump until the receiver locks again, and the rejoin is taken at the first exact data frame of the run
    that leads to the first segment, so a dead stretch just before it would shorten the checked interval.
43. The refusal of a write to the selected calibration copy is tested in the hit map unit, where it is
    made, not end to end through the register bus; the host interface testbench refuses both copies in a
    stand-in of its own.
44. The arrival margin places the latest pair's first bit within its word from the IDDR71B's word window,
    followed from the gearbox reset (window 5) through every ALIGNWD pulse (two bits), and from the
    DELAYF tap at 25 ps, as the primitive models have them; no Lattice document available states the
    window after reset or the slip. Its threshold (`285 w + 4 t >= 1565` quarter taps) is where the
    top-level testbench measures 16 crossings, with the models' delays. A gearbox that starts or slips
    otherwise, or pads and routing that add input or output delay, move the boundary, and the procedure
    then gives 15 or 17 crossings at the phases in between; no run here measures those delays. The tap's
    centring and the PLL phase offset drawn at a relock (up to 0.3 ns in the models) do the same within
    that distance of the boundary, and the procedure reads the `arrival_margin` net, not the register.
45. After a link reset written to `domain_reset`, each side rejoined at the second training window after
    its release, not at the next one as the specification asks (section Resets): at the first window
    left pairs 0 and 15 and right pairs 17, 19 and 31 did not lock (`host_rejoin`, test orbit of 256
    crossings with a 16-crossing window, on the RTL before and after the lock entry). The forced
    `reset_left` and `reset_right` scenarios behave the same and pass inside their allowance of 8 orbits,
    and `host_rejoin` prints the window count without requiring the first. The cause has not been traced,
    and the full orbit with its 64-crossing window has not been run.
