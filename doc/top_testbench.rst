Top-Level Testbench
===================

The top-level testbench drives the board's pins as the chamber, the timing system and the trigger would,
and compares every output frame with the segments that the Python model wrote for the same frames. It
runs in Verilator 5 with ``--timing`` for the scenarios and in Icarus Verilog 13 for a short four-state
run. The sources are in ``tests/tb/``, and every product goes to ``build/tb/``.

You run it with ``make tb`` or directly with ``tests/tb/run.sh``. The script first checks the output
word phase with a small Icarus bench, then builds the Verilator model once, runs the scenarios eight at
a time with the two-pass scenarios first, reports each as it ends and finishes with the run time and
``N passed, N failed``. It exits non-zero when a scenario fails, crashes, runs past its time limit or
cannot run.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Runs
   * - ``make tb``
     - ``tests/tb/run.sh``
     - every scenario against ``rtl/safiro_top.v``
   * - ``make tb-standin``
     - ``tests/tb/run.sh --standin``
     - every scenario and the testbench's own fault checks against the stand-in top level
   * - ``make tb-icarus``
     - ``tests/tb/run.sh --icarus``
     - the four-state smoke run
   * - ``make tb-gate NETLIST=file``
     - ``tests/tb/run.sh --gate file``
     - the clean scenario on a Yosys netlist with the ECP5 cell models of the installed Yosys

The script takes ``TB_JOBS`` (at most 8), ``TB_TIME_LIMIT`` (seconds per scenario, 3000 by default),
``TB_WARMUP`` (orbits before the vectors, 48 by default), ``TB_RECOVERY`` (orbits that the board may take to rejoin
after a fault, 8 by default), ``TB_COUNTER_LEAD``, ``TB_LINK_OFFSET``, ``TB_PLUSARGS`` and ``TB_PROBES``
(print the board's alignment, counter and fault state) from the environment. The log of each scenario is ``build/tb/<top>/logs/<scenario>.log``.


Models
------

Crossing clock
~~~~~~~~~~~~~~

All edges of the crossing clock are computed before the run from a sine wander of the frequency, 100 ppm
over 100 us unless a scenario sets another. The front ends and the timing pair follow these edges. The
crossing clock pin can stop alone, and a phase jump moves the pin, the front ends and the timing pair
together. The trigger receiver has its own 40.079 MHz clock that follows the wander but sees neither
stops nor jumps.

Front end
~~~~~~~~~

Each of the 32 pairs sends 14 bits per crossing, word 0 first and most significant bit first, at
561.1 Mb/s with 20 ps of random jitter. Pair 0 starts each frame ``latest_phase_ps`` after the crossing
clock edge (0 by default). Every other pair has its own static phase up to ``phase_spread_ps`` earlier
(8 ns by default), so pair 0 is the latest link and the reference for latency. Frames carry the vector lines of ``frames.txt`` in order, and
the front end sends the training pattern and marker itself whenever its crossing number lies in the
training window. Before the first vector line it sends ``warmup_orbits`` orbits of training and empty
frames, and idle stretches are always whole orbits so the crossing numbers never jump.

The link receivers centre their delay tap with a scan of 128 taps inside the training windows, with
one eye scanner shared by the 16 pairs of a side. With the 16-crossing window of the short cases the
board's 32 pairs aligned after 38.1 orbits of 256 crossings at arrival offsets 3 and 5 and after 39.1
orbits at offset 0, and the default warm-up of 48 orbits leaves 8.9 orbits (23 %) of margin. The testbench reads the board's ``pair_aligned`` net and fails a
run in which any pair is still unaligned when the first vector frame reaches the pins, so a slower
receiver shows up as that failure. ``TB_WARMUP`` must follow the receivers when they change. The run
script prints the slowest alignment of its scenarios.

Timing pair
~~~~~~~~~~~

Bit A is set up a quarter crossing before the rising edge that samples it and bit B a quarter crossing
after it. Accepts are random at ``accept_permille`` (5 per mille, 200 kHz) and are sent on every
crossing around the end of a processing reset. A crossing counter reset is sent once per orbit. Its
start bit is placed nine crossings before the crossing at which the counter must read the link offset,
because the command's last bit is sampled in the seventh crossing after the start bit and the counter
takes the offset two crossings later. ``+command0=code,line,corrupt`` and ``+command1=`` add commands.

Trigger receiver
~~~~~~~~~~~~~~~~

Each output pair is sampled at the centre of its eye by a clock recovery loop that pulls the bit boundary
an eighth of the way towards every transition and takes the bit period from the receiver's own clock.
The boundary steps by the current bit period once a bit, so a long run of zeros under a 400 ppm wander
does not move the samples off their bits. The
receiver frames the bits on the training pattern, needs two patterns and the marker to lock, numbers the
frames from the marker and loses the lock after two wrong training words. The four pairs' frames are
collected on the receiver clock, and a frame whose word 1 is all ones on every pair is read as flagged
idle.

Host and PHY
~~~~~~~~~~~~

The Verilator builds include the host and PHY model of the Ethernet unit testbench
(``tests/unit/ethernet/host_model.svh`` and ``protocol_model.svh``) on the board's RGMII pins. The PHY
drives RXD and RX_CTL on both edges of its own receive clock, which runs 400 ppm fast, and RXC reaches
the board 2 ns after the data, as the PHY's receive delay would place it. On the transmit side the model
samples TXD and TX_CTL on both edges of the board's TXC, checks the preamble, frame check sequence and gap
of every frame, and sorts the frames into ARP frames, register replies and readout datagrams. The host
is client 0 of the protocol model (192.168.10.32, UDP port 40000), and the readout host is 192.168.10.20
at MAC 02:cc:00:00:00:03 and UDP port 50700. The model sends nothing outside the host scenarios. The
Icarus and netlist runs leave it out and hold RX_CTL low.


Checks
------

Each output frame is matched to the input frame with the same crossing number whose output is due
16 crossings after its arrival. The frame must then meet the first of these rules that applies.

.. list-table::
   :header-rows: 1

   * - Frame
     - Must be
   * - flagged by the model, or within two crossings of a frame that a link fault corrupts, outside the
       training window
     - flagged idle
   * - not near a fault
     - bit for bit the expected segments, or the training pattern and marker in the training window
   * - near a fault, during the warm-up, or before the board recovers
     - the expected segments or flagged idle

A frame whose word 0 is all ones and whose word 1 is not fails, because the idle force is released only
at a frame boundary. The check pauses from a phase jump until the trigger receiver locks again, because
a received frame can then straddle two of the board's frames.

Every vector line that lies outside the fault windows must be compared once, so a run in which the
receiver never locks fails. For bit errors the run script lets the model compute the expected segments
with the failed frames emptied and flagged (``tests/tb/fault_vectors.py``), so the frames after the fault
are compared exactly too.

Latency is measured on every exactly compared frame, from the first bit of the frame at the pin of pair 0
to the first bit of the output frame at the output pins. It must lie between 16 and 17 crossings, and it
may not move by more than 1 ns over the run. The run reports it for each epoch: after power-up, after
each domain reset and after each relock. Each epoch must compare at least one frame, and its latency
must lie within 1 ns of the power-up epoch's.

For each fault the run reports the time from the end of the first failing frame, or from the first
missing crossing clock edge, to the first bit of the first all-ones word at the output pins, and it fails
when this is longer than two crossings. For clock faults it also reports the time to the first all-zeros
word.

While the board is out of step after a clock fault the trigger receiver is often out of lock and
delivers no frames, so the output pins are also watched directly. Flagged idle is all ones and the
training pattern and marker hold at most four zeros in a row, so any run of zeros longer than 4.5 bit
times on a pair fails the run when it starts between two crossings after the fault and the rejoin. The
rejoin is the first data frame of the unbroken run of exactly compared frames that leads to the first
frame with a segment after the fault. A dead line, or a force that ends inside a frame, shows up as
such a run, and the run reports the pin interval that it checked and every run that it found.

A change of any output pin to an unknown value after ``xcheck_after_ns`` (20 us) fails the run. In the
four-state run on the real top level the control nets listed in ``tests/tb/tb_hooks.vh`` (resets,
locks, tick and counter, strobes, flags, handshakes) are also checked once per crossing from that time
on, and each group seen unknown fails the run. ``make tb-icarus`` then repeats a 30 us run with
``+plant_unknown_control``, which drives ``segment_flagged`` unknown for four crossings after 21 us and
must fail.


Word phase
----------

The edge clock and the output word clock are started once at power-up, and they are parked after that
start and after every relock of the crossing-fed PLLs, each time by a stop from the word clock and a
restart at a crossing clock edge. A link reset only resets the word logic of both sides and leaves the
clocks and gearboxes running, so the outputs send flagged idle through it. While a PLL is unlocked the
clocks run on the PLL outputs, and the output framer sends flagged idle because the word logic is held in
reset and the missing-edge detector fires. While the edge clock is parked the serializers hold a one, so
the lines stay at flagged idle.

The word phase bench (``tests/tb/tb_word_phase.v``) builds the clock generation, the output word
numbering and one output lane from the primitive models, sends ones in word 0 and zeros in word 1, and
times the start of word 0 at the pad against the crossing clock pin. It applies a left link reset, a
right link reset, a processing reset, a 40-crossing clock stop and a 10 ns phase jump in turn, and
after each of them the start of word 0 must lie within 1 ns of its power-up time. The run script
repeats the bench with ``+flip_in_park``, which moves the word numbering by one word while the edge clock
is parked after the clock stop, as a count that lost step with the divider would. That run fails after
the clock stop and the phase jump, and it must fail.

Note that the word phase moves by up to 0.3 ns at a relock, because the PLL model draws a new phase
offset at each lock. The behaviour while unlocked rests on the PLL model's holdover, in which the
outputs keep their last frequency for 10 µs after the reference stops and keep running through a
phase jump of the reference. That is a model assumption. A clock stop longer than the holdover stops
the edge and word clocks at the PLL, and the serializers then hold a one until the relock.


Counter convention
------------------

The testbench sends the crossing counter reset so that the counter reads ``N + counter_lead`` at the
crossing clock edge on which frame ``N`` starts at the latest link's phase, with the built-in link
offset ``link_offset``. The counter runs one crossing behind the timing pins, so the pin crossing of
that edge is numbered ``N + counter_lead + 1``. The lead must be the one that the link offset procedure
gives (specification, section Latency). With pair 0 on the crossing clock edge that is -3: pair 0 shows
margin 2 there and margin 0 at -2, so the run script passes ``TB_COUNTER_LEAD=-3`` and
``TB_LINK_OFFSET=0`` unless you set them. ``TB_PROBES=1`` prints pair 0's margin, word window, tap and
early flag every orbit. Each step of the lead moves the output frames by one crossing against the
pins. An arrival offset is compensated by moving the counter reset, which is what writing the link
offset register would do. ``+no_offset_compensation`` turns this off. The host scenario writes the link
offset register only with the value that the counter resets already assume.


Domain resets
-------------

A domain reset is forced on the bit of the top level's ``domain_reset`` net
that the ``domain_reset`` register drives. The nets are named in ``tests/tb/tb_hooks.vh``, and a
domain without a net there is reported as not run. The ``host_rejoin`` scenario writes the register over
the RGMII pins instead (Link rejoin scenario). After the release the net is forced to 0 for 1 ns
first, because Verilator keeps a released net at its forced level until its driver changes.


Scenarios
---------

The scenarios are listed in ``tests/tb/scenarios.txt`` with their plusargs. Lines in plusargs count the
vector lines of the case from 0. All use the ``ci_short`` vectors.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Plusargs
     - What it shows
   * - ``clean``
     -
     - every frame matches, latency after power-up
   * - ``idle_gaps``
     - ``+gap_orbits=1 +passes=2``
     - an idle orbit inside the vectors and between two passes
   * - ``bit_errors``
     - ``+error0=pair,line,bit`` (up to four)
     - single bit errors on a left pair, a right pair and a check bit pair
   * - ``slipped_pair``
     - ``+slip=pair,line``
     - one pair delayed by one bit from a crossing on
   * - ``stuck_low``, ``stuck_high``
     - ``+stuck=pair,value,line,crossings``
     - a pair held at 0 or 1 and released
   * - ``drift``
     - ``+drift_ppm=400 +drift_period_ns=40000 +phase_spread_ps=24000``
     - faster wander and a crossing of skew between pairs
   * - ``arrival_offset``, ``arrival_offset_5``
     - ``+arrival_offset=crossings``
     - frames arriving 3 and 5 crossings late
   * - ``reset_left``, ``reset_right``, ``reset_processing``, ``reset_output``, ``reset_ethernet``
     - ``+reset=domain,line,crossings``
     - a domain reset in mid-traffic, with frames and accepts in the first cycle after it
   * - ``relock``, ``relock_short``
     - ``+clock_stop=line,crossings``
     - the crossing clock stopped for 40 and for 3 crossings and restarted
   * - ``phase_jump``
     - ``+clock_jump=line,ps``
     - the crossing clock moved by 10 ns
   * - ``commands``
     - ``+command0=1,200,1 +command1=3,300,0``
     - a corrupted counter reset and a resync
   * - ``host``
     - ``+host +accept_permille=0 +tail=1536``
     - registers, readout and events over the RGMII pins (next section)
   * - ``host_errors``
     - ``host``'s plusargs with ``+error0=3,150,5 +error1=20,180,8 +error2=9,200,13``
     - the same with two left and one right bit errors, which the side error counts must show
   * - ``host_rejoin``
     - ``+host_rejoin +accept_permille=0 +passes=3 +pass_gap_orbits=1 +tail=1536``
     - a left and a right link reset written over the RGMII pins in mid-traffic, which must leave the side
       error counts unchanged (next section)
   * - ``procedure_0`` to ``procedure_24``
     - ``+offset_procedure=-2 +latest_phase_ps=phase``
     - the link offset procedure with pair 0 at 0, 10, 18, 19.3, 19.8 and 24 ns after the crossing clock
       edge, then every frame at 16 crossings plus less than one (next section)
   * - ``planted_bug``
     - ``+plant=pair,line,bit``
     - one output bit inverted at the pins, which must fail

Link offset procedure
~~~~~~~~~~~~~~~~~~~~~

``+offset_procedure=lead`` runs the specification's procedure for the link offset during a warm-up made
17 orbits longer. Once every pair is aligned, it sets the counter lead in mid-orbit to the given value
and then to each of the four below it, which is what writing the link offset register and waiting for
the next counter reset does. Two orbits after each step it reads the board's ``arrival_margin`` net at
16 crossings outside the training window and takes the smallest margin over the 32 pairs. The first lead
whose smallest margin is 1 or more is kept, and the vectors run there, so every compared frame must show
a latency of 16 crossings plus less than one, the testbench's own latency check. The run fails when no
lead gives margin 1 or when the procedure ends less than two orbits before the vectors begin.

The phases put pair 0 in each of the places that matter, at the default spread of the other pairs. At
0 ns pair 0 shows margin 2 at the procedure's lead and at 10 ns margin 2 again. From about 16.3 to 28.8 ns
its entry is written between one and two ticks before its read, where its early flag decides: at 18 and
19.3 ns the procedure must take the lead that gives 16.06 and 16.01 crossings, and at 19.8 ns, where the
same lead would give 15.99, the one below it, 16.99. At 24 ns it takes 16.82 crossings. The boundary is
at 19.52 ns, where the lead of -3 gives 16.000 crossings.

Host scenario
~~~~~~~~~~~~~

The host scenario sends no random accepts. It places seven accepts itself, each 150 crossings less the
counter lead after the frame that its event must select, at vector lines 20, 21, 100, 255, 256, 300 and
350. Two pairs of accepts therefore come on consecutive crossings, and two events have a training crossing
among their records. ``host_errors`` runs the same steps with single bit errors on pairs 3 and 9 of the
left side and pair 20 of the right side at vector lines 150, 200 and 180, away from every event's records,
so only the side error counts differ. The tail of 1536 crossings leaves time for the datagram and the reads
after it, and the sequence ends 12.5 us before the run. The host starts 20 us into the run, once
``phy_reset_n`` is high, and takes the steps below with one request outstanding. Every check prints the
values it saw and the rule it applies, and any failed check fails the run, as does a sequence that has not
ended when the run ends.

.. list-table::
   :header-rows: 1

   * - Step
     - Expected
   * - ARP request for 192.168.10.2
     - a reply from 02:53:43:43:00:01
   * - open, then status word 0
     - ok with session ``{epoch, 1}`` and the token echoed, then the epoch, version 1 and one table entry
   * - read ``board_id`` and ``build``
     - ``0x53434331`` and the ``BUILD`` parameter that the testbench gives the top level (``0x0000BEEF``)
   * - read ``clock_status`` twice
     - ``0x1F`` at the second read
   * - read ``level0_latency``, write 150, read, write 401, read
     - 100, ok, 150, timeout, 150
   * - write ``link_offset`` with the testbench's link offset and bits 31:12 set, then read
     - ok, then the link offset with bits 31:12 at 0
   * - write the complement of ``board_id``, then read
     - timeout, then ``0x53434331``
   * - write ``readout_port`` and ``readout_address``, then read both
     - ok, an ARP request from the board for the readout host, which the host answers, and both values
   * - read ``crossing_status``
     - a crossing inside the orbit
   * - read ``link_status`` of pairs 0, 15, 16 and 31 once the vectors begin
     - bit 0 set
   * - receive the readout datagram
     - the checks below, within 40 us of the seventh accept
   * - read ``accept_count``, ``readout_counts`` and ``receive_errors``
     - 7, one datagram and no truncated event, and 0
   * - read ``side_errors`` (``0x0280`` and ``0x0281``)
     - for each side, the number of planted bit errors in its data frames as frames failing the check, and
       no window fault: 0 on both sides in ``host``, 2 on the left and 1 on the right in ``host_errors``
   * - read ``crossing_status``
     - orbits on both sides of the events' orbits

The datagram must come from port 50625 to the readout host's MAC, address and port, with a valid IPv4
header checksum and a UDP length of 16 bytes plus 208 per event. Its header must carry the epoch of the
open reply, seven events, flags 0 and number 0. Each event ``k`` must carry the marker, flags 0, a
latency of 150 and event number ``k``. Its ``M`` must equal the number of the pin crossing whose bit A
carried the accept, counted from the crossing after the last bit of the counter reset, which takes the
link offset (specification, Timing pair). By the counter convention that is the crossing number of the
frame that pair 0 starts on the edge that samples bit A, plus the counter lead, plus one. ``N`` must
equal ``M - 150`` in the orbit, and each accept is placed so that ``N`` is its target line's crossing. Its
orbit number must step from event 0's by the number of orbit starts between the two selected frames.
Each of its three records must hold the two side frames that the front end sent for that crossing, the
model's segments for it and a status of 0, or empty slots, a check of 0 and status bit 3 for a training
crossing. The records are placed by the event's own ``N``, so a wrong ``M`` fails only the ``M`` check.

``+host_corrupt=a,b,c`` inverts up to three bytes of the datagram before the checks. A run with
``TB_PLUSARGS=+host_corrupt=49,53,71`` (the datagram number, the latency of event 0 and a byte of its
first record) fails the header, event and record checks.

On the build of commit 58b65d7 the scenario took 35 s and the clean scenario 32 s, and most of the
difference is the tail.


Link rejoin scenario
~~~~~~~~~~~~~~~~~~~~

``host_rejoin`` resets each link side through the ``domain_reset`` register and reads ``side_errors``
before and after each rejoin. It opens a session as the host scenario does, sends no accepts and runs the
vectors three times with an idle orbit between the passes. The left side is reset from vector line 200 of
the first pass and the right side from line 200 of the second, so both resets meet frames with segments.

A register access takes about 2 us from request to reply, so the crossings at which the reset begins and
ends are known only as the replies arrive. The host therefore marks the frames as it goes. Every frame from
17 crossings before the first write may be flagged, and the mark is kept 20 crossings ahead of the front
end until the side has rejoined. The frames from 4 crossings after the reply to the first write to the end
of the 40-crossing wait must be flagged. The rejoin is the first of eight data frames in a row that are
compared exactly after the release, and it must come within 8 orbits. After the mark ends every frame is
compared as usual, and the latency after each reset must match the power-up latency. The run prints the
number of training windows that each side took. Note that the scenario does not require the rejoin at the
first window after the release, which the specification asks for (section Resets).

A frame that fails only because a pair of its side is not aligned counts in neither field of
``side_errors``, and a link reset loads no crossing counter, so no count may change (specification,
sections Input links and Resets).

.. list-table::
   :header-rows: 1

   * - Step
     - Expected
   * - ARP request and open
     - as in the host scenario
   * - read ``side_errors`` (``0x0280`` and ``0x0281``) once the first data frame has left the board
     - 0 on both sides
   * - write 1 to ``domain_reset``, wait 40 crossings, write 0
     - ok to both writes, then the left side rejoins
   * - read ``side_errors``
     - both values unchanged
   * - write 2 to ``domain_reset``, wait 40 crossings, write 0
     - ok to both writes, then the right side rejoins
   * - read ``side_errors``
     - both values unchanged


Stand-in runs
~~~~~~~~~~~~~

The stand-in runs add the scenarios of ``tests/tb/standin_scenarios.txt``, in which the stand-in drops
its flags, sends one crossing late, flags too slowly, ignores a clock loss, reports its pairs aligned
four orbits late, sends 1.2 ns later after a relock, goes silent for 18 crossings after a relock or
releases a forced frame after word 0. Each of them must fail. The
four-state run on the stand-in is repeated with an unknown output bit, which must fail too. The stand-in
has no Ethernet port, so the three host scenarios are not run on it and are listed as misses. It has no
latency buffers either, so the procedure scenarios, which read the arrival margin, are not run on it and
are listed in the same way.


Stand-in top level
------------------

``tests/tb/standin_top.v`` has the ports and parameters of the top level. It receives the links with the
testbench's own receiver, checks each side frame, counts crossings from the counter reset and replays the
expected segments of each received frame 16 crossings later, with the flagging rules of the
specification. It lets you check the testbench without the design and is never a substitute for it.
