Segment Trigger Board Specification
===================================

The board serves one six-layer cathode strip chamber with 224 half-strips per layer. Every crossing it
receives a 448-bit hit frame from the chamber's front-end boards, finds muon segments by matching
time-binned half-strip hit maps against a bank of hit patterns, fits the survivors in position and time,
and sends the best two segments to the trigger exactly 16 crossings after the frame's crossing. It keeps
the raw frames and the sent segments of the last 512 crossings, and every level-0 accept turns three of
them into an event that leaves over gigabit Ethernet. The host reads and writes the board's registers
over the same port.

The device is an LFE5U-85F, speed grade 8, in the CABGA381 package. You build it with Yosys
(``synth_ecp5``), nextpnr-ecp5 and ecppack. Pins, banks and I/O standards are in the pin and bank plan,
every port and register in the interface document, and the fixes made to the plan in the design review
table.

In this document layers are numbered 0 to 5 (layer 1 to 6 in the customer's text), link pairs 0 to 31
and half-strips 0 to 223. An eighth is one eighth of a crossing when it measures time and one eighth of a
half-strip when it measures position.


Clocks
------

The customer names four clocks. Two more are forced by the parts around the FPGA, and one by the
timing pair. The PHY recovers its receive clock from the link partner, so it is not locked to the local
oscillator. The crossing clock is rebuilt by the processing PLL so that the timing receiver and the
processing pipeline run on one PLL and exchange data synchronously. The serializers need a 280 MHz edge
clock beside their word clock.

One link PLL drives the edge clocks of both sides, the right side through the edge-clock bridge, and one
CLKDIVF divides it to the word clock of every link receiver and of the output serializers. The left side
check therefore reaches the output serializers without a synchronizer, which the two-crossing idle path
needs. The I/O skeleton run showed that nextpnr routes this arrangement. The PLL of the lower right corner
stays free.

Every PLL fed by the crossing clock feeds back from a 40.079 MHz output with a feedback divider of 1. With
a larger feedback divider the divided outputs can come up in a different phase after a relock, and the
word phase would then change the latency.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - Crossing (``clk_crossing``)
     - 40.079 MHz
     - LVDS pair on the upper-left PLL input, global buffer
     - reference of the link and processing PLLs
   * - Crossing copy (``clk_crossing_pll``)
     - 40.079 MHz
     - processing PLL, CLKOS
     - timing pair sampling, edge-clock start-up
   * - Edge (``eclk_left``)
     - 280.553 MHz
     - link PLL, ECLKSYNCB, edge-clock bridge to the right
     - serial side of every IDDR71B and ODDR71B
   * - Word (``clk_word``)
     - 80.158 MHz
     - CLKDIVF divide by 3.5 of the edge clock
     - link receivers, side checks, output framer and serializers
   * - Processing (``clk_proc``)
     - 120.237 MHz
     - processing PLL, CLKOP (VCO 721.4 MHz)
     - everything from the latency buffers to the ring buffer
   * - Ethernet (``clk_eth``)
     - 125 MHz
     - local PLL from the 125 MHz oscillator, with a 90 degree copy for TXC
     - MAC transmit, register bus, readout, clock monitor
   * - Ethernet receive (``clk_eth_rx``)
     - 125 MHz
     - the PHY's RXC pin
     - RGMII receive and frame check

Timing constraints use the exact crossing frequency, so the derived clocks are 80.158, 120.237 and
280.553 MHz rather than the round figures. Every unit is first timed alone at a third above its clock
(160 MHz for the processing units), because the full device takes that margin back.

The processing domain divides each crossing into three ticks, numbered 0 to 2. Tick 0 is the first tick
of a crossing. The crossing counter runs from 0 to 3563 (one orbit). Tests shorten the orbit through the
``ORBIT_LENGTH`` and ``TRAINING_LENGTH`` parameters of the top level, whose defaults are 3564 and 64.

Edge clock start
~~~~~~~~~~~~~~~~

The CLKDIVF, the gearboxes and the output word count are held in reset from configuration. Once every
crossing-fed PLL has locked, the edge clock sequencer stops the edge clock through the ECLKSYNCB, releases
the reset and restarts the clock at a crossing clock edge. That reset is never raised again, because an
ODDR71B in reset drives its pin low and no setting makes it drive high. From configuration to this first
start the output lines are therefore low, which reads as no segment.

After the first start and after every later lock the sequencer parks the edge clock. The stop is launched
from the word clock on the falling edge of an odd word, so the divider, the gearboxes and the word count
stop at the same state every time, and the clock resumes at a crossing clock edge. The word phase against
the crossing, and with it the latency, is the same after power-up and after every relock. The framer
sends flagged idle from the loss of lock until the sequence ends, and a parked serializer holds its last
bit, so the lines stay at all ones through the park. A link reset never stops the edge clock. The steps
and the crossings they create are listed in the Clock Crossings document, section Edge clock start and
park.

The design rests on these assumptions about the device, which no Lattice document available to the
project states:

- the CLKDIVF and the gearboxes keep step through an ECLKSYNCB stop, and through a loss of lock while the
  PLL output keeps running,
- an ODDR71B holds its last bit while its edge clock is stopped,
- a PLL output that regains its lock has no pulse so short that part of the edge clock tree misses it.

The primitive models behave the same way, so no simulation can show a breach of these assumptions.


Input links
-----------

Frame
~~~~~

Each of the 32 pairs carries 14 bits per crossing at 561.1 Mb/s, as two 7-bit words. Word 0 is sent
first, and each word is sent most significant bit first. Pairs 0 to 15 carry the left side frame
(layers 0 to 2) and pairs 16 to 31 the right side frame (layers 3 to 5). A side frame ``S[223:0]`` is
spread over the 16 pairs of its side as follows, where ``p`` is the pair's number within its side.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``S``
   * - Pair ``p``, word 0
     - ``S[223-14p -: 7]``
   * - Pair ``p``, word 1
     - ``S[216-14p -: 7]``
   * - Hit ``h = 6a + s`` (layer ``a`` of the side, slot ``s``)
     - ``S[223-12h -: 12]``
   * - Check
     - ``S[7:0]``

A hit word holds the half-strip in bits 11 to 4 and the time in bits 3 to 0. Half-strip 255 with time 0
(``0xFF0``) marks an empty slot. Codes 224 to 254 are invalid, so the unpacker treats them as empty and
counts them per layer. The front end may fill the six slots of a layer in any order.

The check is a CRC-8 with the polynomial x\ :sup:`8` + x\ :sup:`5` + x\ :sup:`3` + x\ :sup:`2` + x + 1
(``0x2F``), initial value ``0xFF``, no reflection and no final inversion. It is computed most significant
bit first over the 12-bit crossing number of the frame followed by ``S[223:8]``. The crossing number is
not sent, so every frame checks the receiver's idea of its crossing. A 4-bit check was not enough,
because a stuck pair with a repeating error pattern would pass one frame in sixteen.

Hit time
~~~~~~~~

The time ``t`` of a hit is given in eighths of a crossing from the start of crossing ``C-1``, where ``C``
is the crossing of the frame that carries the hit. The front end places a hit whose leading edge falls at
absolute time ``T`` (in eighths) in frame ``C = floor((T+4)/8)``, so an on-time hit has ``t`` between 4
and 11, and the full range of 0 to 15 stays available for late digitization. The hit map bin of a hit is
always its frame's crossing. Its time is used only by the fitter.

Training and alignment
~~~~~~~~~~~~~~~~~~~~~~

The last 64 crossings of every orbit (3500 to 3563) fall in the abort gap and form the training window.
In the window every pair sends the pattern ``0x3AA4`` (``11101010100100``) on every crossing except the
last, which carries the marker ``0x3E18`` (``11111000011000``). All 14 rotations of the pattern differ,
so a receiver finds both the bit slip and the word that opens a crossing from two consecutive words, and
every rotation of the marker differs from every rotation of the pattern in at least 6 bits. The crossing
after the marker is crossing 0 of the link.

The pairs of a side must arrive within three words (37 ns) of each other, the skew that the side check
accepts. With a wider spread the side's frames fail their check, although its pairs can align.

Every receiver uses the window to centre its DELAYF tap in the eye, to slip its IDDR71B to the word
boundary, to choose the word that opens a crossing and to learn the link's crossing number. The 16 pairs
of a side share one eye scanner, which steps a common tap through 32 scan points, about five per window,
so a scan takes 7 orbits (0.62 ms). A pair that loses its lock first probes its eye 16 taps (0.4 ns,
``PROBE_TAPS``) below and above its tap, where it must still read the training pattern in its own word
places. A pair that passes the probe and keeps its word or crossing rejoins at the next window. A pair
that fails it needs a new scan and rejoins after the scan, and a second pair of the same side that needs
one waits for the scan in progress, up to about 16 orbits in all (15.3 in the link testbench). No step needs the host. The
processing path sees the training crossings as empty frames.

A frame fails when its side's check fails, when its latency buffer reads outside the written window, or
when any pair of its side is not aligned. There is no link mask. A single dead pair would leave 14 unknown
bits under an 8-bit check, so the other 15 pairs of its side could slip unseen, and the board would send
segments built from false hits. A dead pair therefore keeps its side failing and the outputs flagged until
it realigns.


Timing pair
-----------

The timing pair is sampled on both edges of the crossing clock by an IDDRX1F, which gives two bits per
crossing.

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - A (rising edge)
     - level-0 accept of this crossing
   * - B (falling edge)
     - command channel, idle at 0

A command occupies eight consecutive B bits: a start bit at 1 and a Hamming (7,4) code word sent as
``d3 d2 d1 d0 p2 p1 p0`` with ``p2 = d3^d2^d1``, ``p1 = d3^d2^d0`` and ``p0 = d3^d1^d0``. A word with any
parity mismatch is rejected and counted. The next start bit is looked for after the eighth bit.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Effect
   * - 1
     - crossing counter reset
     - the crossing counter takes the link offset exactly one crossing after the command's last bit
   * - 2
     - event counter reset
     - the event number restarts at 0 with the next accept
   * - 3
     - resync
     - every link receiver realigns at the next training window
   * - other
     - reserved
     - counted and ignored


Segment finding
---------------

Hit maps
~~~~~~~~

The hit map of layer ``l`` at bin ``C`` has one bit per half-strip, set when any valid hit of that layer
in the frame of crossing ``C`` has that half-strip. The pattern engines evaluate crossing ``N`` on the
look-back map, the OR of bins ``N-2``, ``N-1`` and ``N``. The window looks back, so a track is found at
the first crossing at which four of its layers have arrived and nothing waits for late hits. The fitter
stage works later, when bins ``N+1`` and ``N+2`` have also arrived, and uses the OR of bins ``N-2`` to
``N+2`` and the hits stored for them. Keys near the chamber edges read zeros outside 0 to 223.

The hit maps present crossing ``C`` with a map strobe in tick 0 and hold the look-back map, the rematch
map, the hits and the failed flag unchanged until the next strobe. Strobes come exactly three ticks
apart, one per crossing. The pattern engines take the look-back map one tick after its strobe, and the
fitters store the rematch map and hits of each strobe.

Pattern bank
~~~~~~~~~~~~

A pattern is a set of half-strip windows, one per layer, placed around a key half-strip in layer 2. The
bank file (``bank/patterns.bank``) is written by ``tools/make_bank.py``, and both the model and the RTL
generator read it. Each line holds the pattern index, the slope ``s`` in eighths of a half-strip per
layer, the position offset ``o`` in eighths at the key layer and the six windows as ``lo:hi`` half-strip
offsets from the key.

The window of layer ``l`` contains the half-strips ``h`` with ``|h - c| <= d``, where
``c = (o + s(l-2))/8`` is the pattern's line and the tolerance ``d`` is 3/4 of a half-strip for
``|s| <= 16`` and one half-strip above that. Windows are one to three half-strips wide.

.. list-table::
   :header-rows: 1

   * - Bank
     - Slopes ``|s|`` (eighths per layer)
     - Offsets ``o``
     - Patterns
     - Reach (half-strips)
   * - Default
     - 2, 6, 10, ..., 30, both signs
     - -2, +2
     - 32
     - 12
   * - Grown (a tenth larger, wider bend)
     - as default, and 34
     - -2, +2
     - 36
     - 14

Patterns are ordered by ``|s|``, then negative slope first, then by offset, and the index is the rank
used to break ties (a lower index wins). Indices 0 to 7 (``|s| <= 6``) are the pointing patterns, and
the rest cover the non-pointing bends of displaced tracks. The grown bank keeps indices 0 to 31 and adds
32 to 35. Every width in the design is sized for the grown bank: the pattern index has 6 bits, the bend
field covers eight half-strips per layer, and the map fan-out carries 14 half-strips of reach on each
side of an engine.

Matching, repeats and ghosts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For crossing ``N`` the board applies these steps in order.

1. For key ``k`` and pattern ``p``, ``layers3(k,p)`` is the number of layers that have a look-back map
   bit set inside the pattern's window of that layer. The pattern matches when ``layers3 >= 4``.
2. The raw candidate of key ``k`` is its matching pattern with the highest ``layers3``, ties going to the
   lowest index. Candidates are compared under the strict total order ``Q``: higher ``layers3`` first,
   then lower pattern index, then lower key.
3. A raw candidate is dropped when a key within four of it was kept (step 4) at crossing ``N-1`` or
   ``N-2``. This rule looks at kept segments, not raw matches, so the blind time after a kept segment is
   exactly two crossings and never extends. A second track on the same key three crossings later is
   found.
4. A remaining candidate is kept unless another remaining candidate within four keys beats it under
   ``Q``. Two kept keys are therefore at least five apart, and two neighbours never cancel each other.
5. The kept candidates are sorted under ``Q`` and the first six go to the six fitters, the best to
   fitter 0. Any further candidates are dropped and counted.

Each engine covers 16 keys, so it keeps at most four candidates per crossing. It exchanges raw and kept
candidates with its neighbours across its edges.

Rematch and hit choice
~~~~~~~~~~~~~~~~~~~~~~

By the time a candidate of crossing ``N`` reaches its fitter, the bins ``N+1`` and ``N+2`` have arrived.
The fitter evaluates every pattern again at the candidate's key on the OR of bins ``N-2`` to ``N+2`` and
takes the pattern with the most layers (ties to the lowest index). Its layer count ``n`` is the
segment's layer count. A track whose last layers arrive a crossing after the first four is therefore
reported once, at the crossing of its fourth layer, with all its layers.

In each layer the fitter then takes one stored hit inside the chosen pattern's window. Where there are
several, it takes the hit of the first bin in the order ``N``, ``N-1``, ``N+1``, ``N-2``, ``N+2``, and
within a bin the lowest slot.

Fit
~~~

The host loads two calibration values per layer and half-strip: a position correction ``cal_pos`` and a
time offset ``cal_time``, both signed 4-bit numbers in eighths. Both tables are zero after power-up. The
fit uses integer arithmetic throughout, and every shift below is an arithmetic shift, which rounds toward
minus infinity.

The position of the chosen hit of layer ``l`` at half-strip ``h`` relative to key ``k`` is
``u = 8(h - k) + cal_pos[l][h]``. For the mask ``M`` of layers with a chosen hit, the least-squares line
``x = a + b(l - 2)`` has weights

.. math::

   w_a(l) = \frac{1}{n} + \frac{(2-\bar z)(l-\bar z)}{S_{zz}}, \qquad
   w_b(l) = \frac{l-\bar z}{S_{zz}}

where ``z̄`` is the mean layer number of ``M`` and ``Szz`` the sum of squared deviations from it. The
generator ``tools/make_tables.py`` rounds ``16384 w`` half away from zero into the tables ``WA[M][l]``
and ``WB[M][l]`` (zero for layers outside ``M``), shared by the model and the RTL.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - ``A``, ``B``
     - ``sum WA[M][l] u_l`` and ``sum WB[M][l] u_l``
   * - Key half-strip field
     - ``clamp((8k + ((A + 8192) >> 14) + 4) >> 3, 0, 223)``
   * - Bend field (quarter half-strips per layer)
     - ``clamp((B + 16384) >> 15, -32, 31)``
   * - Calibrated hit time ``g``
     - ``clamp(8(C - N + 2) + t - cal_time[l][h], 0, 63)``, eighths from the start of crossing ``N-3``
   * - ``S1``, ``S2``
     - ``sum g`` and ``sum g^2`` over the chosen hits
   * - Mean ``m``
     - ``(S1 K_n) >> 14`` with ``K_4 = 4096``, ``K_5 = 3277``, ``K_6 = 2731``
   * - Time offset field (quarter crossings from the start of crossing ``N-2``)
     - ``clamp((m >> 1) - 4, 0, 15)``
   * - Spread ``V``
     - ``n S2 - S1^2``
   * - Time quality field
     - 3 if ``V <= n^2``, 2 if ``V <= 4n^2``, 1 if ``V <= 16n^2``, otherwise 0

No multiplier waits for another. The products ``WA u`` and ``WB u`` are formed side by side, ``n g^2``
is read from a table, and the mean ``S1 K_n`` and the spread follow the adders.

Best two
~~~~~~~~

The six fitted segments are ordered by layer count (higher first), then rematched pattern index (lower
first), then the engine key (lower first). The first is segment 0 and the second segment 1. A missing
segment is sent as "no segment".


Output links
------------

Segment word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 27:20
     - key half-strip
     - 0 to 223
   * - 19:14
     - pattern index
     - 0 to 63
   * - 13:8
     - bend, two's complement, quarter half-strips per layer
     - -32 to 31
   * - 7:6
     - layer count code (1, 2, 3 for 4, 5, 6 layers)
     - 1 to 3
   * - 5:2
     - time offset, quarter crossings from the start of crossing ``N-2``
     - 0 to 15
   * - 1:0
     - time quality (3 best)
     - 0 to 3

A word is a segment only when its layer count code is not 0 and its key is at most 223. "No segment" is
sent as all zeros, so a dead line reads as no segment. Flagged idle is all ones, whose key of 255 is never
a segment. Both read the same at any word phase and bit rate.

Frame
~~~~~

The output frame of crossing ``N`` uses the four pairs ``trig_out[3:0]``, two 7-bit words per pair,
word 0 first and most significant bit first. Word 0 of every pair carries segment 0 and word 1 carries
segment 1. Pair ``q`` carries bits ``[27-7q -: 7]`` of its word's segment.

The flagged-idle force acts on the serializer inputs a word at a time and is released only at a frame
boundary. It can therefore start between the two words of a frame, and you must read a frame whose word
1 is all ones as flagged idle, whatever word 0 holds. A segment is thus never assembled from real bits
and forced ones. During the training window the outputs send the training pattern and the marker of the
input links, so the trigger's receivers align the same way. While the crossing clock is lost, the window
is flagged idle too.


Latency
-------

The latency is 16 crossings (399.2 ns) plus less than one, counted from the first bit of frame ``N`` at
the input pin of the latest link, at the programmed offset, to the first bit of output frame ``N`` at the
output pins. The whole crossings are fixed by construction, and the fraction is the phase of the front
end against the output frames. Each pair writes its words into a latency buffer at the crossing number
that it carries, and the processing clock reads every buffer at its own crossing counter. The link
offset register sets the value that the crossing counter takes at the crossing counter reset. A larger
offset reads every crossing earlier and shortens the latency by one crossing. You set it once for the
installation, at the largest value for which the latest link shows an arrival margin of at least 1 in
its status, read outside the training window. Margin 1 or more means 16 crossings or more, so that
offset gives 16 crossings plus less than one at every phase of the front end.

The writes come on word clock edges, so an entry's time before its read moves by whole words while the
front end's phase moves continuously. At one of the two write edges of a crossing the latency spans 15.6
to 16.1 crossings, by where the frame's first bit reached the pin within its word. There the margin takes
the first bit's place from the gearbox's word window and the DELAYF tap (link receive document, section
Latency buffers), so margin 1 begins at 16 crossings to within the centring of the tap. The boundary
rests on the delays of the primitive models. The input and output delays of the pads and the routing
move it by their difference from the models, which no run here measures.

The output buffer is written at the segment's crossing number and read by the word clock at its crossing
counter minus a constant, which pads the pipeline to 16 crossings. No unit between the two buffers can
stall.

The table gives the budget in ticks (8.317 ns) and what the units take now. The input figure follows
from the line time, the IDDR71B latency in the primitive models and the read at tick 0. The engine figure
runs from the map strobe of crossing ``N`` to the third of the three ticks that carry its six candidates,
two per tick, and the fitter figure from that tick to the segment strobe. The output figure runs from the
start of the latest tick at which the output buffer accepts a segment to its first bit at the pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ticks)
     - Design (ticks)
   * - Frame on the line, IDDR71B, buffer write, read at tick 0 and frame check
     - 9
     - 9 to 12 at the procedure's link offset, by the front end's phase
   * - Unpacking, calibration and hit maps
     - 3
     - 3
   * - Fan-out to the engines, pattern engines, ghost cancellation, ranking and merge to six
     - 18
     - 16
   * - Rematch, hit choice, fit and best two
     - 9
     - 13
   * - Output buffer, framer and ODDR71B
     - 9
     - 6
   * - Total
     - 48
     - 47 to 50

The output buffer accepts the segments of crossing ``N`` up to tick 0 of crossing ``N + READ_DELAY + 1``
of the processing counter, and the word clock reads them 7.9 to 10.8 ns after that tick ends, over every
edge clock phase in the primitive models (output phase testbench on commit 1be658e). A segment
that comes later, or more than ten crossings earlier, is dropped, and the frame then faults and is sent
as flagged idle, so a late pipeline is seen and never shifts the latency. ``READ_DELAY`` is 11, which
leaves the pipeline one tick of slack. The output word clock opens word 0 at a fixed phase of the
crossing clock (19.65 ns after its edge at the pad in the word phase bench on commit 1be658e), so the pins
see 16 crossings plus a fraction that the front end's phase fixes. On that commit the top-level
testbench, with the latest pair starting its frames on the crossing clock edge, measures 16 crossings
and 19.52 ns after power-up and after every reset, and 19.81 ns after a relock, which moves by the new
PLL phase offset drawn at the lock.


Flagged idle
------------

When a link's alignment or the crossing clock is lost, the outputs must send flagged idle within two
crossings (49.9 ns). The failing-frame path is counted from the end of the last bit of the first failing
frame at the latest pair of its side to the first forced bit at an output pin. The missing-edge path is
counted from the first missing crossing-clock edge to the first forced bit. Both sides and the outputs
share the word clock (``W`` = 12.475 ns), and the serializers drive their first bit 8 UI (14.26 ns) after
they take a word.

.. list-table::
   :header-rows: 1

   * - Path
     - Word-clock registers
     - Pin to pin (ns, before pad delays)
   * - Right side check, force through one LUT into the serializer inputs
     - 0
     - 27.6 to 41.5
   * - Left side check, force into its own register placed midway
     - 1
     - 40.1 to 54.0
   * - Missing crossing-clock edge, four equal half-word samples, falling-edge force register
     - 1
     - 33.0 to 45.5
   * - Loss of lock of a crossing-fed PLL, two-flop synchronizer
     - 2
     - up to 3 W after LOCK falls, plus the serializer

Every force but the right side's leaves a register, and every force passes one slice (a LUT4, or two LUT4
and their PFUMX) before the ODDR71B, because the word clock must close on the pins. The right side check
sits beside the outputs, so its force reaches the serializer inputs in the word in which the frame fails,
masked in the output training window by a register formed a word ahead. The ranges come from the word
position chosen by alignment and from the DELAYF tap, so the left side check meets two crossings only for
small word positions and taps. Their best figure and the
limit are in the known issues. The 125 MHz clock monitor and the PLL lock are backstops for a clock that
stops while the edge detector's own clock stops too.


Clock crossings
---------------

Every signal that changes clock is listed in the Clock Crossings document, with
its synchronizer and the bound on its delay. The latency buffers and the output buffer cross without
synchronizers. Their entries are written well before they are read, and a crossing tag stored with each
entry is compared on every read, so a read outside the written window raises a fault instead of returning
wrong data. The timing receiver runs on the processing PLL's 40 MHz output, so its transfer into the
processing clock is an ordinary timed path.


Calibration tables
------------------

The calibration tables are double-buffered. You write the inactive copy through the register bus and
then write the index of the copy to use. The unpacker switches to the new copy at the first crossing of
the next training window. The hit maps then hold no collision hits, and every segment is built from hits
of bins ``N-2`` to ``N+2``, which all lie on one side of the window, so a fit never mixes old and new
values. The copy in use and the orbit whose training window made the switch are kept in a status
register, and the copy in use in the header of every event, so the model applies the change at the same
crossing.


Level-0 buffer and readout
--------------------------

Ring buffer
~~~~~~~~~~~

The ring buffer holds 512 crossings. Each entry has the raw frame of the crossing (``S_left`` and
``S_right``, 448 bits, written when the frame is read from the latency buffers), and the two sent segment
words and a status byte (64 bits, written when the output of that crossing is known). Both parts use the
crossing number modulo 512 as the address.

An accept carried by bit A of crossing ``M`` selects crossing ``N = M - L``, where ``L`` is the level-0
latency register (20 to 400). The bit is decoded one crossing clock period later, while the crossing
counter holds ``M``, because the counter runs one crossing behind the pins, and the event builder reads
crossings ``N-1``, ``N`` and ``N+1`` in the three ticks of that crossing, so accepts on consecutive
crossings are all taken. The lower limit of ``L`` leaves time for the segments of ``N+1`` to be written,
and the upper one keeps crossing ``N-1`` (402 crossings old at most) clear of the write pointer, which
reaches it again after 512.

Event format
~~~~~~~~~~~~

An event is 208 bytes. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - marker ``0xE5``
   * - 1
     - flags: bit 0 truncated, bit 1 calibration copy in use, others 0
   * - 2 to 3
     - level-0 latency ``L``
   * - 4 to 7
     - event number (cleared by the event counter reset)
   * - 8 to 9
     - accept crossing ``M``
   * - 10 to 11
     - selected crossing ``N``
   * - 12 to 15
     - orbit number of crossing ``N`` (orbits since power-up)
   * - 16 to 79, 80 to 143, 144 to 207
     - crossing records of ``N-1``, ``N`` and ``N+1``

A crossing record holds ``S_left`` (28 bytes), ``S_right`` (28 bytes), segment 0 and segment 1 packed into
7 bytes, and a status byte (bit 0 left frame failed, bit 1 right frame failed, bit 2 output flagged,
bit 3 training crossing). The record of a training crossing holds empty slots (``0xFF0``) and a check of
0, with status bit 3 set.

Event FIFO
~~~~~~~~~~

The event builder writes into the event FIFO, which crosses into the Ethernet domain. Its depth follows
from these trigger rules, which are assumed because the customer does not state them: at most one accept
per crossing, at most 8 accepts in any 80 crossings and at most 64 in any 7128 crossings (two orbits).
On the wire an event costs 218.6 bytes (see Readout), which is 1.749 us or 70.1 crossings. The worst case
is a run of 8 accepts every 80 crossings until the 64 of the long rule are used, which takes 640
crossings and drains 9.1 events, so 55 events wait. Seven more may wait for their datagram. The FIFO holds
512 crossing records (170 events) and 512 headers, so it does not fill under the assumed rules.

When the FIFO cannot take an event, the event keeps its header, is flagged truncated and is counted. The
buffer never stops the trigger path.

Readout
~~~~~~~

Events leave in UDP datagrams to the readout address and port that the host sets in registers. A
datagram starts with the 8-byte header that the register protocol document gives (epoch, event count,
flags and a 32-bit datagram number) and carries up to seven events. It is sent when seven events wait or
when the oldest has waited 100 us. Datagrams are numbered and never resent. While the readout address is
0, events are dropped and use no datagram number.

At 200 kHz of accepts the events carry 200,000 x 208 x 8 = 333 Mb/s. A full datagram takes 1530 bytes on
the wire (preamble 8, MAC header 14, IP 20, UDP 8, datagram header 8, events 1456, frame check 4, gap 12),
so the link carries 349.7 Mb/s, 35% of its capacity. The customer's figure of about 320 Mb/s assumed
200-byte events.


Resets
------

Each clock domain has its own reset, held at power-up until the PLL that drives it has locked. No port
accepts a transfer while the logic behind it is in reset. A register access into a domain that is in
reset or whose clock has stopped ends with a timeout reply. A domain reset leaves its three-stage
synchronizer, so it lasts at least three cycles of the domain's clock, which the hit maps need to shift
their bins empty.

When the crossing counter reset loads a value other than the next count, as it does after a processing
reset, the first frame is faulted on both sides, because its latency-buffer entry was read at the old
count. Each such load adds one window failure to each side's count.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Power-up
     - every domain held until its PLL locks
   * - Left or right link
     - that side's receivers realign at the next training window, and its frames fail until they rejoin
   * - Processing
     - pipeline, crossing counter, ring buffer pointers and event builder cleared, outputs flagged idle,
       crossing counter waits for the next crossing counter reset
   * - Output
     - flagged idle until released and the next frame boundary
   * - Ethernet
     - MAC, register bus, readout and client table cleared, epoch changed, requests in flight lost
   * - Ethernet receive
     - receive path cleared, frames in progress dropped

The link offset register, the level-0 latency register and the calibration tables keep their values
through every reset but power-up, so a relock never changes the latency.
