Clock Crossings
===============

The design runs on six clock domains. One word clock, ``clk_word``, serves the link receivers and side
checks of both sides and the output framer and serializers. It comes from the link PLL, which drives the
edge clocks of both sides through the edge-clock bridge, and from one CLKDIVF. The processing PLL gives
``clk_proc`` and the crossing copy ``clk_crossing_pll`` in phase. ``clk_crossing`` is the crossing clock
pin on a global buffer, ``clk_eth`` comes from the local oscillator's PLL and ``clk_eth_rx`` is the PHY's
receive clock (``rgmii_rxc``).

``clk_word`` and ``clk_proc`` are both locked to the crossing clock, but they leave different PLLs, so
their phase is fixed only after place and route and is not known to the timer. Every crossing between them
is therefore synchronized or protected by a tag that logic checks. The transfers between
``clk_crossing_pll`` and ``clk_proc`` are ordinary timed paths. The Ethernet clocks are unrelated to
every other clock and to each other. The edge clock meets ``clk_word`` inside the gearboxes, and
nextpnr does not check their skew across the edge-clock bridge. It also meets ``clk_word`` and
``clk_crossing_pll`` at the ECLKSYNCB, whose stop input both drive (section Edge clock start and park).

Every signal that changes clock is listed below, so that you can check the full design's crossing report
against it. A crossing that is not listed here is an error. ``flow/full/crossing_report.py`` compares the
routed cross-domain delays of the committed seed with the bounds in ``flow/full/crossings.tsv``, one bound
per pair of clock edges, and fails on a pair that is not in that table or is over its bound. The last
column gives that routed bound. It reads none where the path lies inside a block RAM or a distributed RAM,
which the router does not report. nextpnr reports a path from a source without a clock, such as a PLL
lock output, as coming from ``<async>``, and the table bounds that source as it bounds a clock.


Links and timing pair
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 22 20 10

   * - Source clock
     - Destination clock
     - Signals
     - Synchronizer
     - Bound on delay
     - Routed bound (ns)
   * - ``clk_word``
     - ``clk_proc``
     - latency buffer entries (``link_frame_buffer``, ``pair[p].entries``, one DP16KD per pair, 17 bits
       per crossing with the lock bit)
     - none. Written and read through the two ports of the block RAM, with bits 5 and 4 of the crossing
       stored as a tag that every read compares.
     - written at least one tick (8.3 ns) before the read while the latest link shows an arrival margin of
       1 or more
     - none, inside the block RAM
   * - ``clk_word``
     - ``clk_proc``
     - side check verdicts (``link_frame_buffer``, ``side[v].results``, 16 by 9 bits of LUT RAM per side,
       read asynchronously at the checked crossing and compared at the end of tick 2)
     - none. The stored bits 11 to 4 of the crossing and the pass bit are compared with the crossing read.
     - written one word clock after the latest pair's entry and compared two ticks after the read, so at
       least one and a half ticks before the compare at margin 1
     - none, distributed RAM
   * - ``clk_word``
     - ``clk_proc``
     - ``pair_aligned[31:0]`` into ``aligned_meta`` and ``aligned_sync`` of ``link_frame_buffer``
     - two flip-flops per bit
     - 3 ``clk_proc`` cycles (25 ns) after the change
     - 8.3
   * - ``clk_word``
     - ``clk_proc``
     - the pairs' early first-bit flags (``link_receiver``, ``pair[p].early``) into ``early_meta`` and
       ``early_sync`` of ``link_frame_buffer``
     - two flip-flops per bit. A flag changes only when its pair slips or is centred again, while the pair
       is not aligned.
     - 3 ``clk_proc`` cycles (25 ns) after the change
     - 8.3
   * - ``clk_word``
     - ``clk_proc``
     - link status (``aligned``, ``tap``, ``slips``, ``errors``, 28 bits a pair) through
       ``link_status_crossing`` (``status_snapshot``) of the top level, one pair at a time into a 32-entry
       LUT RAM that the register decoder reads
     - request and answer toggles, two flip-flops each. The held word and its pair number change only
       after the answer, so they are at rest when the request is seen. A count is never torn.
     - every pair refreshed within 32 handshakes of about 8 cycles (about 3 us)
     - 8.3
   * - ``clk_proc``
     - ``clk_word``
     - ``resync`` from ``timing_receiver`` to ``restart`` of both receivers (``resync_crossing``)
     - toggle and two flip-flops with edge detection (``pulse_crossing``)
     - 1 ``clk_proc`` cycle and 4 word clocks (58 ns)
     - 8.3
   * - ``clk_crossing_pll``
     - ``clk_proc``
     - ``accept_sample``, ``command_sample`` from the IDDRX1F
     - none, related clocks. Captured at the end of tick 0.
     - one tick (8.317 ns), timed as a synchronous path
     - 7.0
   * - ``clk_crossing_pll``
     - ``clk_proc`` (falling edge)
     - ``crossing_toggle`` in ``timing_receiver``
     - none, related clocks. Sampled on the falling edge to stay clear of the shared rising edge.
     - half a tick (4.158 ns), timed as a synchronous path
     - 3.5
   * - ``clk_proc``
     - ``clk_word``
     - ``launched_crossing[11:0]``, ``launched_valid`` in ``output_phase``
     - none, quasi-static. Launched at tick ``LAUNCH_TICK`` and sampled only on word 0 edges.
     - stable for one crossing. At the top level's ``LAUNCH_TICK`` and ``FIRST_WORD`` the sampling edge
       comes 7.9 to 10.8 ns after the launch and 14.1 to 17.1 ns before the next, over every edge clock
       phase in simulation.
     - 8.3
   * - ``clk_crossing_pll``
     - ``clk_word``
     - ``gearbox_reset`` from the edge clock sequencer into ``output_phase`` (asynchronous reset)
     - none. High from configuration and released once, while the first start holds the edge clock.
     - released eight crossings before the first restart, and never raised again
     - 12.4


Outputs and clock monitors
--------------------------

The side checks' forces are not crossings. Both leave their checks unregistered and stay in
``clk_word``. The right force enters the word registers of ``output_framer``, and the left force enters
a register of its own that the floorplan places midway across the die, which then drives the serializer
inputs through their one LUT. Each is a single-cycle path that the word clock constraint times.

The output buffer is written in ``clk_proc`` at each segment's crossing and read in ``clk_word`` at the
crossing counter minus ``READ_DELAY``. The missing-edge detector and the Ethernet clock monitor take
their inputs from clocks that may be stopped or out of lock.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 22 20 10

   * - Source clock
     - Destination clock
     - Signals
     - Synchronizer
     - Bound on delay
     - Routed bound (ns)
   * - ``clk_proc``
     - ``clk_word``
     - output buffer entries and tags (``output_buffer``, ``entries`` and ``tags``, LUT RAM read
       asynchronously)
     - none, quasi-static. Data and tag are written on one edge, at the end of the strobe tick. A read whose
       tag differs from its crossing raises the window fault.
     - a strobe of crossing ``N`` is accepted up to tick 0 of crossing ``N + READ_DELAY + 1``, and the word
       clock reads it 7.9 to 10.8 ns after that tick ends in simulation. A later strobe, and one more than ten crossings
       before that tick, is dropped.
     - none, distributed RAM
   * - ``clk_proc``
     - ``clk_word``
     - processing reset into ``output_framer`` (``status_crossing``)
     - two flip-flops (``level_crossing``)
     - 3 word clocks (37.4 ns), then the next frame boundary
     - 8.3
   * - PLL ``LOCK`` outputs (no clock)
     - ``clk_word``
     - ``locked[2:0]`` of the link PLL, the processing PLL and the link PLL again (the right side's lock
       is the left's with the shared edge clock) into ``output_framer``
     - two flip-flops per bit (``level_crossing``)
     - 3 word clocks (37.4 ns), then the next frame boundary
     - 12.4, as the ``<async>`` source
   * - ``clk_crossing`` (both edges)
     - ``clk_word`` (both edges)
     - ``rise_toggle ^ fall_toggle`` in ``crossing_edge_monitor``
     - one flip-flop per word clock edge, each settled until the opposite edge (6.2 ns). The detector
       decides at both word clock edges on four equal half-word samples.
     - first idle bit at the pins 32.8 to 45.0 ns after the first missing edge in the edge monitor
       testbench (runs/ooc-datapath.md), plus the routed delay from the pin through the toggles to the
       samplers
     - 6.2, on each of the four pairs of edges
   * - ``clk_crossing`` (both edges)
     - ``clk_eth`` (both edges)
     - ``rise_toggle ^ fall_toggle`` in ``clock_monitor``
     - one flip-flop per Ethernet clock edge, settled until the opposite edge (4 ns), then a run of six
       equal samples (20 ns)
     - loss declared 32.1 to 35.8 ns after the last level change in simulation
     - 8.0 into the rising edge and 4.0 into the falling edge, from either edge

The detector's rising-edge decision sets the word registers through their synchronous set. Its
falling-edge decision sets a force register of its own, which reaches the serializer inputs through their
one LUT half a word sooner. The gap therefore never passes the framer's data logic.


Resets and PLL locks
--------------------

Every reset is asserted at once and released by a ``reset_synchronizer`` on the third edge of its own
clock. The hold inputs of the synchronizers are driven from other clocks or from PLL lock outputs.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 22 20 10

   * - Source clock
     - Destination clock
     - Signals
     - Synchronizer
     - Bound on delay
     - Routed bound (ns)
   * - ``clk_eth``
     - asynchronous
     - ``domain_reset[3:0]`` of the register bus into the holds of the left and right word clock
       resets, the processing reset and the output reset
     - ``reset_synchronizer``
     - released on the third destination edge after the request falls
     - 12.4 into ``clk_word``, 24.9 into ``clk_crossing_pll`` and 8.3 into ``clk_proc``, where nextpnr
       times the asynchronous set against the synchronizer's clock
   * - ``clk_crossing_pll``
     - asynchronous
     - ``ready`` of the edge clock sequencer into the word clock reset, and ``gearbox_reset`` to the
       CLKDIVF and gearboxes
     - ``reset_synchronizer`` for ``ready``. ``gearbox_reset`` is high from configuration and falls once,
       while the first start holds the edge clock. A loss of lock clears ``ready`` at once and leaves the
       clocks running.
     - ``gearbox_reset`` is released eight crossings before the first restart
     - 24.9
   * - PLL ``LOCK`` outputs (no clock)
     - every domain
     - ``locked_proc`` into the processing and crossing resets, ``locked_eth`` into both Ethernet resets,
       link and processing locks into the edge clock sequencer
     - ``reset_synchronizer``
     - released on the third destination edge after lock
     - as the ``<async>`` source, where the router times the path


Edge clock start and park
-------------------------

The edge clock sequencer (``edge_clock_sync``) counts steps of ``clk_crossing_pll``, one crossing each,
from the release of every lock. It stops the edge clock twice after configuration and once after every
later lock, always through the ECLKSYNCB, which gates whole edge clock periods. The CLKDIVF, the
gearboxes and every word clock register therefore see the same edges and stay in step from the one
divider reset onwards.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Steps
     - Action
     - When
   * - 32 to 47
     - ``hold`` stops the edge clock, launched from ``clk_crossing_pll``
     - first start after configuration
   * - 40
     - ``gearbox_reset`` falls while the clock is held
     - first start after configuration
   * - 48
     - ``hold`` falls and the edge clock restarts
     - first start after configuration
   * - 50 to 55
     - ``park_request`` is high. The word clock takes it through two flip-flops and sets ``parked`` on the
       falling edge of the next odd word, which stops the edge clock.
     - every lock
   * - 56 to 59
     - ``resume`` clears ``parked`` asynchronously, and the edge clock restarts at the crossing clock edge
     - every lock
   * - 63
     - ``ready`` rises, and the word logic leaves reset three word clocks later
     - every lock

While the edge clock is parked the serializers hold their last bit. The framer forces flagged idle from
the first start and from every loss of lock until ``ready``, so that bit is a one.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 22 20 10

   * - Source clock
     - Destination clock
     - Signals
     - Synchronizer
     - Bound on delay
     - Routed bound (ns)
   * - ``clk_crossing_pll``
     - ``clk_word``
     - ``park_request`` into ``park_meta`` and ``park_sync`` of ``edge_clock_sync``
     - two flip-flops
     - 3 word clocks, then up to one more to the falling edge of an odd word
     - 12.4
   * - ``clk_word`` (falling edge)
     - edge clock (ECLKSYNCB ``STOP``)
     - ``parked``, ORed with ``hold``
     - inside the ECLKSYNCB
     - the clock stops at the second falling edge clock edge after ``STOP`` rises in the primitive
       models
     - 6.2, as ``clk_word`` (falling edge) to ``<async>``
   * - ``clk_crossing_pll``
     - edge clock (ECLKSYNCB ``STOP``)
     - ``hold`` at the first start, and the fall of ``parked`` at ``resume``
     - inside the ECLKSYNCB
     - the clock restarts with the rising edge after the second falling edge that follows the fall, in
       the primitive models
     - 24.9, as ``clk_crossing_pll`` to ``<async>``
   * - ``clk_crossing_pll``
     - ``clk_word``
     - ``resume`` into the asynchronous clear of ``parked``
     - none. Raised while the word clock is stopped, and released four crossings after the restart,
       when ``park_sync`` has been low for at least five word clocks, so the release never meets a set.
     - rises while the word clock is stopped
     - 12.4, into the falling edge

The two ``STOP`` paths decide the word phase against the crossing, because the stop fixes the divider
state and the restart fixes the edge on which the divider resumes. No constraint bounds either path
against the edge clock. A path that ends within the PLL phase error of a falling edge clock edge can
therefore move the stop or the restart by one edge clock period (3.56 ns) from one lock to the next, and
the latency with it. Check both delays in the routed design.


Status read by the register bus
-------------------------------

The link status reaches ``clk_proc`` through the synchronizers listed above, and the processing registers
answer the register bus from there. The arrival margin and the buffer's failure counters are already in
``clk_proc``. The clock monitor's ``present`` and ``lost`` bits are in ``clk_eth``. The side checks' own
failure counters, the output buffer's ``window_fault`` and the detector's ``missing`` flag stay in
``clk_word`` and are not connected to any register.


Level-0 Event FIFO
------------------

The event builder writes events in ``clk_proc`` and the readout takes them in ``clk_eth``. The event
memories are dual-clock block RAMs, written through one port in ``clk_proc`` and read through the other in
``clk_eth``. Their contents cross without a synchronizer, because an entry is read only after the pointer
that covers it has crossed, and it is written again only after the read pointer that frees it has
crossed back.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 22 20 10

   * - Source clock
     - Destination clock
     - Signals
     - Synchronizer
     - Bound on delay
     - Routed bound (ns)
   * - ``clk_proc``
     - ``clk_eth``
     - ``header_write_gray[9:0]`` in ``level0_readout``, the committed header pointer
     - Gray code, two flip-flops per bit (``level_crossing``). The pointer steps at most once per
       crossing and after the event's last memory write.
     - 2 to 3 ``clk_eth`` cycles plus one to convert
     - 8.0
   * - ``clk_eth``
     - ``clk_proc``
     - ``header_read_gray[9:0]``, ``record_read_gray[9:0]``, the freed header and record pointers
     - Gray code, two flip-flops per bit (``level_crossing``). A pointer steps at most once per 16
       ``clk_eth`` cycles.
     - 2 to 3 ``clk_proc`` cycles plus one to convert
     - 8.3
   * - ``clk_proc``
     - ``clk_eth``
     - ``clear_request``, raised by the processing reset or by a request from the read side
     - two flip-flops (``level_crossing``), four-phase handshake
     - 2 to 3 ``clk_eth`` cycles. The level is held until the acknowledge returns.
     - 8.0
   * - ``clk_eth``
     - ``clk_proc``
     - ``read_request`` (raised by the Ethernet reset) and ``clear_acknowledge``
     - two flip-flops each (``level_crossing``), four-phase handshake
     - 2 to 3 ``clk_proc`` cycles. Both levels are held until the other side has answered.
     - 8.3
   * - ``clk_proc``
     - ``clk_eth``
     - event memory contents (``records``, 508 bits, and ``headers``, 99 bits)
     - none, protected by the pointers
     - the last write of an event precedes the header pointer step by two ``clk_proc`` cycles, and the
       pointer reaches the read side at least two ``clk_eth`` cycles later. A read of an entry still
       being written is discarded.
     - none, inside the block RAM

A reset of either side clears the pointers of both. The side that was reset raises its request, the
processing side holds ``clear_request`` until the read side has cleared its pointers and acknowledged,
and neither side moves a pointer until the acknowledge has fallen again. The read side finishes an event
that it has started before it acknowledges, so the readout never sees an event cut short by a processing
reset.


Ethernet and register bus
-------------------------

Multi-bit values either cross in Gray code, one bit changing at a time, or are held still while a
Gray-coded tag that announces them crosses, so that they are sampled at least two destination cycles after
their last change.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 22 20 10

   * - Source clock
     - Destination clock
     - Signals
     - Synchronizer
     - Bound on delay
     - Routed bound (ns)
   * - ``clk_eth_rx``
     - ``clk_eth``
     - ``commit_gray`` of ``packet_fifo`` (12 bits)
     - Gray code, two flip-flops per bit (``level_crossing``)
     - 3 ``clk_eth`` cycles (24 ns). A frame becomes visible only after its commit.
     - 8.0
   * - ``clk_eth``
     - ``clk_eth_rx``
     - ``read_gray`` of ``packet_fifo`` (12 bits)
     - Gray code, two flip-flops per bit, converted and registered once more
     - 4 receive cycles (32 ns). The full flag is raised four bytes early to cover the lag.
     - 8.0
   * - ``clk_eth_rx``
     - ``clk_eth``
     - ``packet_fifo`` memory (2048 by 9 bits, one DP16KD)
     - none. A byte is read only after the commit pointer that covers it has crossed.
     - written at least 3 ``clk_eth`` cycles before it can be read
     - none, inside the block RAM
   * - ``clk_eth_rx``
     - ``clk_eth``
     - bad and dropped frame counters of ``ethernet_mac`` (2 by 16 bits)
     - Gray code, two flip-flops per bit
     - 3 ``clk_eth`` cycles. The counters step at most once per frame.
     - 8.0
   * - ``clk_eth``, ``clk_eth_rx``
     - the other one (asynchronous)
     - ``rst_eth``, ``rst_eth_rx`` into the receive FIFO
     - ``reset_synchronizer``, asserted at once, released on the third destination edge
     - both sides of the FIFO are held while either domain is in reset
     - 8.0 from each
   * - ``clk_eth``
     - ``clk_proc``
     - ``request_tag`` of ``register_bus`` (2 bits)
     - Gray code, two flip-flops per bit
     - 3 ``clk_proc`` cycles (25 ns)
     - 8.3
   * - ``clk_eth``
     - ``clk_proc``
     - ``address``, ``data``, ``write`` of ``register_bus`` (65 bits)
     - none, quasi-static. Held from before the tag changes until the answer or the timeout.
     - sampled at least 2 ``clk_proc`` cycles (16.6 ns) after the last change
     - 8.3
   * - ``clk_proc``
     - ``clk_eth``
     - ``target_tag`` of ``register_bus`` (2 bits)
     - Gray code, two flip-flops per bit
     - 3 ``clk_eth`` cycles (24 ns)
     - 8.0
   * - ``clk_proc``
     - ``clk_eth``
     - ``target_data``, ``target_reject``, ``target_executed`` of ``register_bus`` (34 bits)
     - none, quasi-static. Set on the edge that changes the tag and held until the next request.
     - sampled at least 2 ``clk_eth`` cycles (16 ns) after the last change
     - 8.0
   * - ``clk_proc``
     - ``clk_eth``
     - ``rst_proc`` into ``register_bus`` (``proc_reset_sync``)
     - two flip-flops
     - 3 ``clk_eth`` cycles. While it is high, or the processing PLL is unlocked, an access is answered
       timeout without being issued.
     - 8.0
   * - PLL ``LOCK`` outputs (no clock)
     - ``clk_eth``
     - ``locked_eth``, ``locked_proc``, ``locked_right``, ``locked_left`` into ``lock_crossing`` of
       ``register_bus``
     - two flip-flops per bit
     - 3 ``clk_eth`` cycles. Each bit is read as a level on its own.
     - 8.0, as the ``<async>`` source

The register bus target follows the request tag without acting while the processing domain is in reset,
and answers that nothing was executed. A request that was sent before or during a reset therefore never
runs after the reset ends. An access that the protocol withdraws after 1024 cycles leaves its tag behind,
and a later request moves the tag on, so a late answer is never taken for the next request. A request
that meets the assertion of the reset can still have written its register although its answer is a
timeout, because the write and the answer are not one event.
