Design Review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the
requirements and the plan. Each of them worked concrete cases through it and reported the faults they
could show. A second reading of the plan added the cases R11 to R15, and a review of the rebuilt link
receivers, engine array, fitters and output path added R16 to R21. The table keeps each failing case,
its severity, the fix now in the specification (or why there is none) and the test or run that covers it.
A row stays open until that test or run exists and passes, and the status column says which.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Flagged idle within two crossings. A slipped pair shows only as a failed side check. Frame end,
       IDDR71B, check, a synchronizer into another word clock, framer and ODDR71B took 87 to 100 ns,
       and a stopped clock 62 to 78 ns through the 125 MHz monitor, against 50 ns.
     - serious
     - Missing clock edges are detected in the output word domain, the side check is computed in the
       word domain from per-pair terms, both sides and the outputs share one word clock through the
       edge-clock bridge, and idle is forced at the serializer inputs. The specification
       derives both paths in word clocks, and a shortfall is listed with its best figure.
     - top-level test: clock stopped at 25 phases, a left and a right link corrupted at 0 and 25 ns skew,
       time to the first flagged bit asserted
     - partly: at the top level a clock stop is flagged after 33.8 ns and link faults after 46.3 ns (left) and 46.9 ns (right) before the right force lost its register; the left side check derives to 40.1 to 54.0 ns over all word positions and taps, the right to 27.6 to 41.5 ns (R17)
   * - R2
     - A local 280 MHz clock after a crossing-clock loss is 1971 ppm off the trigger's, so shifted words
       decode as segments.
     - serious
     - No clock switch. Flagged idle is all ones and a dead line all zeros, and neither decodes as a
       segment at any phase or rate. Loss of lock of any PLL fed by the crossing clock counts as a loss.
     - top-level test against a trigger receiver at 40.079 MHz: clock stopped, and phase jumped 10 ns
     - met in the top-level testbench on commit 1be658e: clock stop and 10 ns phase jump flagged after
       44.5 and 32.0 ns
   * - R3
     - The 16-crossing table did not close: 18 crossings with a crossing of skew and a 12-tick fitter.
     - serious
     - Look-back hit window, skew taken by the link offset, time quality from sums of times and squares,
       latency table rebuilt in ticks.
     - specification latency table; top-level latency assertion at 0 and 1 crossing of skew after
       power-up, reset and relock; out-of-context timing of each unit
     - met in simulation: 47 of 48 ticks, 16 crossings and 19.52 to 19.81 ns measured after power-up, every reset and relock on commit 1be658e
   * - R4
     - A build-constant read point faults every frame when the arrival offset is 3 crossings.
     - serious
     - Link offset register sets the crossing counter at the crossing counter reset; arrival margin per
       link in status.
     - top-level runs with arrival offsets of 0 to 5 crossings, and the link offset procedure at several
       front-end phases
     - met in the top-level testbench at arrival offsets 0, 3 and 5, and by the procedure at six phases
   * - R5
     - Ghost cancellation and a six-best sort over 224 keys did not fit two crossings.
     - major
     - Ghost cancellation inside each engine, at most four survivors per engine, a four-level merge,
       three crossings.
     - out-of-context timing of the engine array; model comparison of the six candidates
     - partly: the streamed array of 16 ticks met 160 MHz on one seed of two out of context (162.5 and 158.3 MHz) and, after its area cuts, on none (148.3 and 148.5 MHz); model comparison passes in the engine testbench
   * - R6
     - 28 bits could not hold a grown bank (a sixth pattern bit and a wider bend).
     - major
     - Pattern index of 6 bits and bend of 6 bits from the start, grown bank generated and carried.
     - model tests round-trip every pattern and bend of the grown bank through the output frame
     - met in the model and engine tests on the grown bank; fitter and top level not run on it
   * - R7
     - One global request number and one stored reply let a second client's write be lost and a retry
       execute twice.
     - major
     - Per-client numbers and stored replies, epoch, open request, in-flight hold, set-not-toggle writes.
     - Murphi models of the messages and of the receive pipeline; replayed counterexamples
     - met: both models pass and seven bad variants fail; the ten cases replay in the host interface testbench
   * - R8
     - A 4-bit check passes a stuck pair one frame in sixteen; a masked pair blinds the check.
     - major
     - CRC-8 per side over the hit bits and the full crossing number. The link mask is removed (R15).
     - link testbench: each pair stuck at 0 and 1 with quiet and busy data
     - met in the link testbench (stuck pairs at 0 and 1, quiet and busy)
   * - R9
     - A calibration swap at a crossing boundary mixes tables inside one fit.
     - major
     - The copy index takes effect at the next training window, recorded in status and event header.
     - top-level test swapping tables that differ in every entry
     - met in the hit map testbench; top-level swap not run
   * - R10
     - A noise hit one or two crossings early made a track match early in the wrong slot.
     - minor
     - Look-back window, fixed hit choice between two hits in one layer.
     - efficiency run with noise injected one and two crossings early
     - run: 96.23% and 96.33% found with a noise hit one and two crossings early; early reports listed
   * - R11
     - The repeat rule on raw matches loses a second track on the same key three crossings later, and
       every dropped track extends the blind time.
     - major
     - The repeat rule looks at kept segments of ``N-1`` and ``N-2``, so the blind time is two crossings
       and never extends.
     - model test with two tracks on one key at crossings 100 and 103; engine unit test
     - met in the model tests and the engine testbench
   * - R12
     - A crossing counter reset taken by a two-flop synchronizer into another PLL's domain lands one edge
       early or late after a relock, adding half or a whole crossing of latency.
     - serious
     - The timing receiver runs on the processing PLL's own 40 MHz output, and the output word domain
       samples the crossing counter only on its word-0 edge, launched at tick 1, with more than 8 ns each
       side. Counters are compared after every relock.
     - top-level relock test with random PLL phases, counters compared
     - met in the top-level testbench: every epoch within 0.3 ns of power-up after resets, a clock stop and a phase jump
   * - R13
     - Hits after the fourth layer never join the segment, so layer count and bend come from four hits.
     - major
     - Rematch at the fitter on bins ``N-2`` to ``N+2`` before the hit choice and fit. Latency stays 16.
     - model test of a track split over two crossings; fitter unit test
     - met in the model tests and the fitter testbench
   * - R14
     - Forcing idle between the two words of an output frame leaves a segment of real bits and ones that
       decodes as a segment.
     - major
     - One segment per word across the four pairs, a frame with word 1 all ones is flagged idle, and the
       force is released only at a frame boundary.
     - model test of the decoding rule; top-level fault test at word phases
     - met in the model tests and the output path testbench
   * - R15
     - Masking one dead link removes the alignment check from the other 15 of its side, so a slip sends
       false segments for up to an orbit.
     - serious
     - No link mask. A dead pair keeps its side failing and the outputs flagged until it realigns.
     - link testbench: one dead pair and another slipped on the same side
     - met by construction (no mask register); the link testbench covers a stuck pair
   * - R16
     - At arrival margin 1 the side check's verdict reaches the frame buffer only 4.2 to 20.8 ns before its
       read at tick 0. A realignment that moves the latest pair by a word leaves the verdict after the read,
       so every frame of that side fails until the host changes the link offset.
     - serious
     - Compare the verdict at tick 2 with the checked crossing, so it is never later than the entry.
     - link testbench: latest pair at margin 1 moved by 7 UI, and a sweep of the entry time with errors
     - fixed: the verdict is compared at the end of tick 2, 4.16 ns plus the entry's lead before the fault flags; both link testbench cases pass and fail on the earlier compare
   * - R17
     - The side-check force reaches the pins 40.1 to 54.0 ns after the failing frame, above 49.9 ns for
       large word positions and taps, because every force leaves a register before the serializers.
     - major
     - A falling-edge force register was weighed and left out. The check's syndrome tree takes about
       eight LUT levels, more than half a word clock, and the left force crosses the die.
     - top-level fault scenarios at both sides, and the link testbench's worst case over word positions and taps
     - partly fixed: the right force reaches the serializer inputs without a register (27.6 to 41.5 ns derived,
       41.55 ns worst in the link testbench); the left keeps its register (54.0 ns worst), open and listed
   * - R18
     - A reset of either link resets both sides and the output framer, because the shared word clock has one
       reset, so a right-side reset faults left frames until the next training window.
     - major
     - One reset per side on the shared clock, and an output reset from its own request only.
     - top-level reset of each side in mid-traffic, the other side's frames compared
     - fixed: one reset per side in the shared clock; the pin test checks that one side's request leaves the other's reset low, and both one-side reset scenarios pass at the top level
   * - R19
     - In the output training window the link forces are masked, so a pair lost early in the window is
       flagged only from the window's end, up to 60 crossings later.
     - minor
     - None yet. The outputs carry no segments in the window, and its frames are training frames.
     - top-level pair loss at input crossing 3520
     - open, listed
   * - R20
     - Rescans of a side queue behind its shared eye scanner: 32 scan points take 7 orbits, so a second
       pair lost an orbit after the first rejoins after about 13 orbits, not at the next window.
     - minor
     - The specification states the rejoin time.
     - link testbench with two pairs lost an orbit apart
     - tested: the two pairs, moved three orbits apart, rejoin after 10.3 and 15.3 orbits; the stated rejoin
       time was raised to about 16 orbits
   * - R21
     - The test orbit of 256 crossings divides by 16 and 64, so the wrap cases of the real orbit (3564 mod 16
       is 12, mod 64 is 44) in the output buffer's reuse limit and the latency buffer tags never run in CI.
     - minor
     - A test orbit of 300 crossings has the same remainders.
     - top-level and unit runs at an orbit of 300
     - partly: four top-level scenarios pass at an orbit of 300 (``make tb-orbit300``, outside CI); no
       unit testbench runs at that orbit

