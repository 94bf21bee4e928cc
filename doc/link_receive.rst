Link Receive Path
=================

All 32 input pairs are received in the one word clock ``clk_word``. Each side has one ``link_receiver``
with 16 pairs. Every pair slips its IDDR71B to the word boundary, finds the marker and learns its crossing
number by itself, while one eye scanner per side centres the DELAYF taps of the pairs that need it. Behind
the receivers, one ``side_check`` per side computes the frame check as the words arrive. A failing frame
forces the output serializers to flagged idle without waiting for the processing pipeline, and the result
of every complete frame is handed to the latency buffer as its verdict. ``link_frame_buffer`` keeps the
words of each pair in a block RAM at the crossing number that the pair carries, and the processing clock
reads all 32 block RAMs and both sides' verdicts at its own crossing counter. The timing receiver turns
the timing pair into accepts, commands, the tick phase and the crossing counter, and ``output_phase``
carries the crossing counter into the word clock for the outputs.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``link_receiver``
     - ``clk_word``
     - 16 pairs of one side with their slip search, marker and lock, and the side's eye scanner
   * - ``side_check``
     - ``clk_word``
     - frame check of one side as the words arrive, idle force, verdicts
   * - ``link_frame_buffer``
     - ``clk_word`` (write), ``clk_proc`` (read)
     - latency buffers, verdict memories, window check, frame interface
   * - ``timing_receiver``
     - ``clk_crossing_pll``, ``clk_proc``
     - tick phase, crossing counter, accepts, commands
   * - ``output_phase``
     - ``clk_proc``, ``clk_word``
     - crossing counter in the word clock

The figures below use the crossing period T = 24.951 ns, the word clock period W = T/2 = 12.475 ns, the
bit time UI = T/14 = 1.782 ns and the tick T/3 = 8.317 ns.


Receiver
--------

Each pair sees the IDDR71B word as ``word[6:0]``, with bit 6 the earliest bit on the line. The word is
registered together with its comparisons, and every check runs on the registered copy. No seven-bit window
of the training pattern holds four equal bits in a row, while a stuck pair and every word of an empty frame
do. A word is therefore clean training when it has no such run and equals the word two before it, at any
word alignment. A wrong bit in either word breaks the equality, which makes the same test the error count
of the eye scan.

The slip search, the marker and the lock belong to each pair.

.. list-table::
   :header-rows: 1

   * - State
     - What the pair does
     - Leaves for
   * - align
     - Sends one ALIGNWD pulse when a clean training word and the word before it are not the pattern's
       two halves, then waits ``SETTLE_WORDS`` words. It moves on when the last two words have been the
       pattern's halves, in either order, for 4 words. A pair that the scanner holds does not slip.
     - mark
   * - mark
     - Waits for the marker's two halves. The word after them opens crossing 0, so the crossing count and
       the word index are set here. A centred pair locks. A pair that is not centred returns to align and
       waits for the scanner, but its marker still gives the side its crossing count. Any word that is
       neither the pattern nor the marker returns the pair to align.
     - locked, or align
   * - locked
     - Checks every training word against the pattern or the marker and counts wrong words in ``errors``.
       ``LOSS_CROSSINGS`` bad training crossings in one window lose the lock, and so does a window with bad
       crossings after another such window. ``restart`` and the link reset leave too.
     - align

``aligned`` is a register of its own. It rises at the start of crossing 1 after the marker, so the first
valid word 1 always follows its word 0. ``data_valid`` is ``aligned`` outside the training window.

A pair that loses its lock keeps its tap and slips back into place at the next window. It does not lock
again until the scanner has probed its eye, because a front end that jumps in phase leaves the sampling
point near an eye edge, where the words can still read clean. The probe steps the pair ``PROBE_TAPS`` taps
(0.4 ns) below its tap and then the same above it, dwells at both points and returns the pair to its tap.
At both points the words must be the pattern's halves in the word places that the pair has found, because
a point past an eye edge reads the neighbouring bit's eye cleanly but one bit late. A pair that passes
locks at the next marker. A pair that fails at either point forgets its centring and is scanned again. The
probe therefore waits until the pair has found its word boundary, so a stuck or dead pair is not probed
until its data returns.

The pair also forgets its centring, and the scanner takes it again, when it loses the lock a second time
before a clean window, when two windows in a row have bad crossings, or when a centred pair goes a whole
orbit without a lock, a marker or clean training. Clean window words count as progress until the pair first
loses its lock, so a pair that needs several short windows to slip into place is not scanned again in
between.

The link reset clears the pair states and the scanner, and ``restart`` clears the pair states. Both keep
every pair's tap, target and centring, because the DELAYF keeps its tap too. A reset side therefore
realigns at the next window without a scan. Their power-up values come from the configuration. Each side
has its own word clock reset, so a link reset requested for one side leaves the other side running, and
the reset side's force flags the outputs meanwhile.


Eye scanner
~~~~~~~~~~~

The scanner of a side runs on the side's own crossing count. It takes the count from the first marker
that any pair sees, and later markers keep it alive only near its wrap, so a marker-like word in the data
cannot move it. When some pairs are neither centred nor locked, the scanner takes all of them as members
and scans them in lock step on one common tap. It loads the delay to ``DELAY_START`` and tests 32 points
from there in steps of ``SCAN_STEP`` taps (taps 0 to 124 with the defaults, about 100 ps apart). Each
point settles for ``SETTLE_WORDS`` words and then dwells for ``DWELL_WORDS`` words inside the training
window, from its fifth crossing to its fourth last, so a pair may lead or lag the side's crossing count by
up to five words. A dwell that the window ends is started again in the next window. Each member keeps one clean-or-not bit per point.

After the last point the members' records pass along a chain through one run-length tracker, one member
after the other. A member whose widest run of clean points holds at least ``MINIMUM_EYE`` / ``SCAN_STEP``
points (2 with the defaults) is walked to the middle of that run while the next member is analysed. The
walk steps up from a load when the centre lies in the lower half of the scan, and down from the last
point otherwise. Only the walked member receives
MOVE pulses, so DIRECTION can be shared by the side. MOVE is high for one word clock and low for one, and
the DELAYF steps as it falls. A member whose eye is narrower than ``MINIMUM_EYE`` stays uncentred and is
scanned again. ``DELAY_START`` must equal the DELAYF's ``DEL_VALUE``, because LOADN returns the delay to
that value.

A side that sees no marker near its count's wrap for three orbits drops the count. From then on, every
orbit moves all unlocked pairs on by ``HUNT_STEP`` taps (to 32, 64, 96 and 0 in turn), so a side whose
pairs all sample on an eye edge still finds a marker.

A point takes ``SETTLE_WORDS`` + ``DWELL_WORDS`` words plus two word clocks per tap of the step, 22 word
clocks (11 crossings) with the defaults. Five or six points fit into a 64-crossing window, so a scan takes
six or seven orbits. A 16-crossing window holds one point, and the scan then takes 32 orbits. The walks to
the centres do not wait for a window. At the full orbit they fit into the orbit of the scan's end, so the
first alignment there should take no more orbits than in the unit testbench below. It has not been
measured at the full orbit.

A probe moves its members by 4 x ``PROBE_TAPS`` taps in all and dwells twice, 156 word clocks (78
crossings) with the defaults, so it ends in the window after the loss or in the one after that. The
scanner serves one group of pairs at a time. A full scan takes along every pair that waits for a probe,
and a pair that needs the scanner while it is busy waits for the end of the scan or probe in progress.

.. list-table::
   :header-rows: 1

   * - Unit testbench, seed 1 (runs/ooc-links.md)
     - Orbit 192, window 64
     - Orbit 256, window 16
   * - Orbits until all 32 pairs align from power-up
     - 10
     - 38
   * - Worst sampling point error after centring
     - 0.249 ns
     - 0.176 ns
   * - Orbits to rejoin after a half-bit phase jump, and the worst sampling point error then
     - 11, 0.237 ns
     -
   * - Orbits to rejoin for two left pairs moved by 0.6 of a bit three orbits apart
     - 10.3 and 15.3
     -

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``PAIRS``
     - 16
     - pairs of the side
   * - ``DELAY_START``
     - 0
     - tap after LOADN, equal to the DELAYF's ``DEL_VALUE``
   * - ``SCAN_STEP``
     - 4
     - taps between scan points
   * - ``SETTLE_WORDS``, ``DWELL_WORDS``
     - 6, 8
     - words of settling after a load, move or slip, and of testing per point
   * - ``MINIMUM_EYE``
     - 8
     - narrowest eye, in taps, that is centred
   * - ``HUNT_STEP``
     - 32
     - taps per hop while the side has no crossing count
   * - ``LOSS_CROSSINGS``
     - 4
     - bad training crossings in one window that lose the lock
   * - ``PROBE_TAPS``
     - 16
     - offset of the two probe points from the tap of a pair that lost its lock


Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Width per pair
     - Meaning
   * - ``aligned``
     - 1
     - the pair is locked
   * - ``tap``
     - 7
     - the tap chosen for the pair, which is the centre from its last scan, or the hunting tap after a
       hop. It does not follow the DELAYF while the pair is being scanned.
   * - ``slips``
     - 4
     - ALIGNWD pulses used by the last alignment
   * - ``errors``
     - 16
     - wrong training words while locked, saturating

The top level brings these fields into ``clk_proc`` one whole pair at a time through a request and answer
handshake (``status_snapshot``), into a LUT RAM that the link status registers read. A read is therefore
consistent but can be up to about 3 us old.


Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clock``, ``reset``
     - in
     - 1
     - ``clk_word`` and the link reset, synchronous
   * - ``word``
     - in
     - 112
     - IDDR71B words, pair p at ``[7p +: 7]``, bit 6 first on the line
   * - ``restart``
     - in
     - 1
     - one-clock pulse, realign from the next window (resync command)
   * - ``slip``
     - out
     - 16
     - to each IDDR71B ALIGNWD, one word clock per slip
   * - ``delay_load_n``, ``delay_move``, ``delay_direction``
     - out
     - 16 each
     - to each DELAYF LOADN, MOVE and DIRECTION
   * - ``data_word``
     - out
     - 112
     - the input words unregistered, for the shortest path to the side check
   * - ``data_index``
     - out
     - 16
     - 0 when a pair's ``data_word`` is word 0 of its crossing
   * - ``data_crossing``
     - out
     - 192
     - crossing number of each pair's ``data_word``, pair p at ``[12p +: 12]``
   * - ``data_valid``, ``in_training``
     - out
     - 16 each
     - the pair is aligned and its word lies outside the training window, and the word lies inside it
   * - ``data_locking``
     - out
     - 16
     - the pair's word 1 of the crossing in which it locks
   * - ``aligned``, ``tap``, ``slips``, ``errors``
     - out
     - 16, 112, 64, 256
     - status fields, pair p at ``[wp +: w]`` for a field of width w


Side check
----------

The check of a side is linear in its bits, so the syndrome (computed check XOR received check) is the
XOR of one 8-bit term per pair plus one term for the initial value and the crossing number. Each pair's
term is its 14 bits times a fixed 14 by 8 matrix, taken from the columns of the CRC for the bit positions
that the pair carries. The constant functions in ``side_check_terms.vh`` compute the columns. Pair 0 of
the side adds the crossing term with its word 0, so no separate crossing input is needed.

Each pair's terms go to one of two slots chosen by the parity of the pair's crossing, which absorbs a skew
of up to one crossing between the pairs of a side. A slot is complete when all 16 pairs have added their
term, and it fails when the syndrome is not zero. ``fail_now`` is valid in the same word clock as the last
pair's word 1.

The word 1 that follows a valid word 0 is known a clock ahead, so the check prepares everything else in
the clock of word 0. It registers, per slot, the XOR of the word 0 terms of the pairs whose word 1 comes
next, and whether the slot will be complete or broken in that clock. When word 1 arrives, only the word 1
terms of the pairs that deliver it, the slot's syndrome so far and these registers decide ``fail_now``.
The failure hold and the alignment of the side enter ``force_idle`` as one more register.

A slot also breaks when a pair adds twice, when it stays incomplete for ``SKEW_WORDS`` word clocks, or
when a term of the next crossing of its parity joins it. Each slot keeps bit 1 of its crossing, taken from
the ``pair_phase`` input, to tell crossing c from c + 2. Without it, a side whose late pairs rejoin before
its early ones would pair each late term with the early terms of two crossings later and fail every frame
of that parity. A broken slot counts as a failure and starts again from the terms arriving in that clock,
which belong to the next crossing of its parity. The two slots accept a skew of up to three word clocks
between the pairs of a side.

A pair that carries another crossing's data is seen only where that data differs from its own crossing's
in a way the check can see. A pair that writes no entry for a crossing is caught by its tag in the
buffer.

``force_idle`` is ``fail_now``, or a failure in the last ``FORCE_HOLD`` crossings, or any pair of the side
not aligned. It leaves the check without a register (see Failing-frame path).

Every complete slot writes a verdict, registered one word clock after the last pair's word 1. It carries
the slot's crossing number, taken from pair 0, and whether the syndrome was zero. A broken slot writes no
verdict. When both slots complete in the same clock, only the even one is written. The failure counter
and the frame pulses are updated a clock later, off the fault path.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clock``, ``reset``
     - in
     - 1
     - ``clk_word`` and the link reset
   * - ``pair_word``
     - in
     - 112
     - ``data_word`` of pair p at ``[7p +: 7]``
   * - ``pair_index``, ``pair_valid``, ``pair_aligned``
     - in
     - 16
     - ``data_index``, ``data_valid`` and ``aligned`` of each pair
   * - ``pair_parity``, ``pair_phase``
     - in
     - 16
     - bits 0 and 1 of each pair's ``data_crossing``
   * - ``lead_crossing``
     - in
     - 12
     - ``data_crossing`` of pair 0
   * - ``fail_now``
     - out
     - 1
     - the frame completing in this word clock failed, without a register
   * - ``force_idle``
     - out
     - 1
     - idle force for the output framer, without a register
   * - ``force_idle_held``
     - out
     - 1
     - registered force, not used by the top level
   * - ``frame_done``, ``frame_fail``
     - out
     - 1
     - registered pulses, a slot closed and it failed
   * - ``failures``
     - out
     - 16
     - failed and broken slots, saturating
   * - ``verdict_write``, ``verdict_crossing``, ``verdict_pass``
     - out
     - 1, 12, 1
     - a complete slot's verdict for the latency buffer

``SKEW_WORDS`` is 4 and ``FORCE_HOLD`` is 20 crossings.


Latency buffers
---------------

Every pair writes its two words, with bits 5 and 4 of its crossing number as a tag, into entry
``crossing mod 16`` of its own block RAM, at the word clock edge that ends its word 1. The verdicts of
each side go into a 16-entry LUT RAM at their crossing number, tagged with bits 11 to 4, one word clock
after the last pair's entry.

A pair that locks takes its word 0 of crossing 0 before its lock, and the side check writes no verdict for
that crossing. With ``data_locking`` the pair writes the crossing's entry all the same, with a lock bit set
and the tag of the crossing 32 away, so the frame reads a tag fault. The lock bit is what tells the buffer
that the frame came before the pair was aligned, because ``aligned`` has risen by the time the frame is
read.

The processing clock presents frame ``n`` at tick 0 of crossing ``n + READ_DELAY`` with ``frame_valid``
and ``frame_crossing = n``. ``READ_DELAY`` is 1. The read of frame ``n`` happens at the end of tick 0 of
crossing ``n + READ_DELAY - 1``. At that edge the block RAMs take the read address. The data arrive in
tick 1, each pair's tag is compared into a flip-flop beside its RAM, and the side's verdict is compared
at the end of tick 2, when the frame and its faults are registered. The buffer's failure counters count
two clocks later. Ticks 1 and 2 read the entry of the crossing after frame ``n`` again, two ticks and one
tick before its own read, for the arrival margin.

``frame_fault_left`` and ``frame_fault_right`` are each the OR of a missing or failing verdict, a tag
fault on any pair of the side, and any pair of the side not aligned. Training crossings are presented as
empty frames (every slot ``0xFF0``, check 0) whose only fault is the alignment. Frames fault while the
crossing counter is not valid. A frame that faults for the alignment, or that holds a lock entry of its
crossing on any pair of the side, is counted in neither failure count. The lock entry is found at tick 2
from the RAM's registered output and passes a register beside each RAM and one per side before it leaves
the count out, off the fault path.

The read address of frame ``n`` is formed from the count of the crossing before it. When the crossing
counter reset loads a value other than the next count, as it does after a processing reset, the first
frame is therefore read from another crossing's entry, whose tag can still match while the verdict of
the new number passes. The buffer keeps the slot that it read and raises the tag fault on both sides
when it differs from bits 5 to 0 of ``frame_crossing``, so that frame faults instead of carrying older
hits under the new number. Such a reload counts one window failure on each side.

.. list-table::
   :header-rows: 1

   * - ``arrival_margin``
     - Meaning
   * - 2
     - the pair wrote frame ``n + 1`` before the end of tick 1 of the crossing that reads frame ``n``, at
       least two ticks before its read
   * - 1
     - the pair wrote frame ``n + 1`` before the end of tick 2, at least one tick before its read, and
       its first bit comes early within its word
   * - 0
     - neither

Margin 1 or more means a latency of 16 crossings or more at the pins, so the largest link offset at which
the latest link shows it gives 16 crossings plus less than one (specification, section Latency). Writes
come on word clock edges, so an entry's time before its read moves by whole words (1.5 ticks) while the
front end's phase moves continuously. An entry written two ticks or more before its read gives 16
crossings or more at any first-bit position. One written between one and two ticks before gives 15.6 to
16.1 crossings, by where the frame's first bit reached the pin within its word, and one written less
than a tick before gives less than 16. The first bit's place comes from the pin-to-word time in the table
below, ``(14.5 + w) UI + d``: a larger word window ``w`` or DELAYF delay ``d`` means an earlier first
bit for the same write.

Each receiver follows its pair's word window from the gearbox reset, after which the IDDR71B starts at
window 5 in the primitive models, through every ALIGNWD pulse, each of which moves the window back by two
bits modulo 7. Only the gearbox reset, at the first start after configuration, sets the window again, so
the count holds through link resets, resyncs and relocks. The pair's early flag is ``285 w + 4 t >= 1565``,
in quarter taps of 25 ps, with ``t`` the centre tap: one bit time is 285 quarter taps, and the threshold
stands for ``w`` UI plus ``d`` of 9.78 ns. Its value is where the top-level testbench's procedure
scenarios measure a latency of 16 crossings (``tests/tb/scenarios.txt``). The flag crosses into the
processing clock through two flip-flops and changes only when the pair slips or is centred again.

The verdict follows the latest pair's entry by one word clock (1.5 ticks) but is compared two ticks after
the entry is read, so at margin 1 it is in place at least one and a half ticks before the compare. A side
whose latest pair realigns one word later therefore still passes. A failed verdict is stored as the
complement of the passing word of its crossing, so a read that meets its write cannot show a pass. A link
that arrives up to 14 crossings early still reads correctly.

The table below follows frame ``N`` from its first bit at the pins, where ``w`` (0 to 6) is the word
position that alignment chose, ``d`` the DELAYF delay and ``t_in`` the input buffer and routing delay.
At the link offset that the procedure sets, the latest link's entry is written one to five ticks before
the read.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - frame on the line and IDDR71B
     - ``(14.5 + w) UI + d + t_in``, 25.8 to 36.5 ns plus ``d + t_in``
   * - write into the block RAM
     - one word clock, 12.5 ns
   * - wait for the read at the end of tick 0, at the procedure's offset
     - one to five ticks, by the front end's phase
   * - read, tag compare, strobe
     - two ticks, 16.6 ns
   * - pins to ``frame_valid``
     - 9 to 12 ticks (74.9 to 99.8 ns), by the front end's phase (specification, section Latency)

The word position and the phase of the write against the ticks are fixed once the board is built and the
link offset is set, so the latency is the same after every relock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``left_clock``, ``left_reset``, ``right_clock``, ``right_reset``
     - in
     - 1
     - ``clk_word`` and the link reset on both sides
   * - ``left_word``, ``right_word``
     - in
     - 112
     - ``data_word`` of each pair of the side
   * - ``left_index``, ``left_valid``, ``left_locking``, ``left_aligned`` (and right)
     - in
     - 16
     - per pair
   * - ``left_slot``, ``right_slot``
     - in
     - 96
     - bits 5 to 0 of each pair's ``data_crossing`` at ``[6p +: 6]``
   * - ``left_verdict_write``, ``left_verdict_crossing``, ``left_verdict_pass`` (and right)
     - in
     - 1, 12, 1
     - the side check's verdicts
   * - ``clock``, ``reset``, ``tick``, ``crossing``, ``counter_valid``
     - in
     - 1, 1, 2, 12, 1
     - ``clk_proc``, its reset and the timing receiver's counter
   * - ``frame_valid``
     - out
     - 1
     - one tick at tick 0 of every crossing
   * - ``frame_crossing``
     - out
     - 12
     - crossing number of the frame
   * - ``frame_left``, ``frame_right``
     - out
     - 224
     - side frames ``S[223:0]``
   * - ``frame_fault_left``, ``frame_fault_right``
     - out
     - 1
     - the side's frame must not be used
   * - ``arrival_margin``
     - out
     - 64
     - 2 bits per pair, pair p at ``[2p +: 2]``
   * - ``check_failures_left``, ``check_failures_right``
     - out
     - 16
     - saturating counts of frames aligned through the frame, with all tags right, whose verdict is
       missing or failing
   * - ``window_failures_left``, ``window_failures_right``
     - out
     - 16
     - saturating counts of frames aligned through the frame with a tag fault


Failing-frame path
------------------

A frame that fails its check takes two paths. The fast one forces the outputs to flagged idle in the word
clock. ``force_idle`` of each side leaves the check without a register. The right side's check, its pairs
and the serializers share the right edge of the die, so its force goes straight into the serializer
inputs through their one LUT, and the framer's word registers take it as well and hold it to the next frame
boundary. The left side's check sits at the far side of the die, so its force first enters a register of
its own, which the floorplan (``flow/full/floorplan.py``) places midway, and that register drives the
serializer inputs through the same LUT. The slow path runs through the pipeline. The side's verdict is
missing or failing, so ``frame_fault`` is raised, hit unpacking treats the frame as empty, and the fitters
flag the outputs of crossings ``C - 2`` to ``C + 2`` around the failing frame ``C``.

The requirement is flagged idle at the output pins within two crossings (49.90 ns) of the end of the
first failing frame. The path starts at the end of the last bit of the frame on the latest pair of the
side and ends at the first forced bit at an output pin. The receiver samples the last bit in the middle of
the delayed eye, ``t_in + d - 0.5 UI`` after the bit ends at the pin, with ``d`` from 0 to 3.2 ns. The
IDDR71B presents the word at the SCLK edge ``P``, ``(w + 1) UI`` after that sample, where ``w`` (0 to 6)
is the word position that alignment chose. Every register between the check and the serializer costs a
word clock, and the ODDR71B drives the first bit of the word that it takes 8 UI later.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers in the fabric
     - Pin to pin
     - Range (ns, before ``t_in`` and ``t_out``)
   * - right side, force straight into the serializer inputs
     - 0
     - ``(w + 15.5) UI + d``
     - 27.6 to 41.5
   * - left side, force through its midway register
     - 1
     - ``(w + 22.5) UI + d``
     - 40.1 to 54.0

The right side meets two crossings with 8.4 ns left for ``t_in`` and ``t_out``. For this its whole path,
from the IDDR71B through the check to the ODDR71B, must fit into one word clock, so the check forms a clock
ahead everything that does not depend on the newest words (see Side check). In the placement of the link
path on the board's pins this path closes at 80.17 MHz (runs/ooc-links.md, seed 1).

The left side meets two crossings only while ``w UI + d + t_in + t_out`` stays below 9.8 ns. Its force
cannot do without the register, because the route across the die alone takes most of a word. In the same
placement a left force without a register needed 14.8 ns against the 12.47 ns of a word, and 16.7 ns
when its check was held beside its own pins. Note that the output framer must take ``force_right``
straight into the serializer inputs for the right side's figure. As long as it takes the right force
into its word registers only, both sides have the second row's range.


Timing receiver
---------------

``timing_input_cell`` samples the timing pair with an IDDRX1F on ``clk_crossing_pll``. Both samples of a
crossing leave the IDDRX1F at the next rising edge, so a bit sent in crossing ``k`` at the pin is seen in
the processing crossing that starts one crossing clock later. The receiver marks every crossing clock
edge with a toggle, samples it on the falling edge of ``clk_proc`` (the rising edges of the two clocks
coincide) and numbers the ticks from it, so tick 0 starts at every crossing clock edge. From reset until
the first edge is seen (at most a crossing and two ticks) ``tick`` reads 3, which is no tick, so no unit
acts on a guessed phase. Both IDDRX1F samples are taken at the end of tick 0 and decoded at tick 1.

The bits of a pin crossing are decoded in the processing crossing after it, and the counter runs one
crossing behind the pins: in every processing crossing it holds the number of the pin crossing whose
bits are decoded there. The crossing counter reset loads ``link_offset`` at the tick 0 after the
crossing in which the command's last bit is decoded. The pin crossing after the last bit is therefore
numbered ``link_offset``, and ``counter_valid`` rises when the counter shows it. An accept gives a
one-tick pulse at tick 2 with ``accept_crossing`` set to the counter, the number of the pin crossing
whose bit A carried it. A command word whose parity fails is counted in ``rejected_words``, and codes
other than 1 to 3 in ``reserved_commands``. ``counter_reset``, ``event_counter_reset`` and ``resync`` are one-tick
pulses at tick 2 of the decoding crossing.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``crossing_clock``, ``crossing_reset``
     - in
     - 1
     - ``clk_crossing_pll`` and its reset
   * - ``accept_sample``, ``command_sample``
     - in
     - 1
     - IDDRX1F Q0 and Q1 from ``timing_input_cell``
   * - ``clock``, ``reset``
     - in
     - 1
     - ``clk_proc`` and its reset
   * - ``link_offset``
     - in
     - 12
     - value loaded by the crossing counter reset
   * - ``tick``, ``crossing``
     - out
     - 2, 12
     - tick phase (3 until the phase is known) and crossing counter
   * - ``in_training``
     - out
     - 1
     - ``crossing`` lies in the training window
   * - ``counter_valid``
     - out
     - 1
     - a crossing counter reset has been received since reset
   * - ``accept``, ``accept_crossing``
     - out
     - 1, 12
     - level-0 accept and the crossing it arrived in
   * - ``counter_reset``, ``event_counter_reset``, ``resync``
     - out
     - 1
     - decoded commands
   * - ``rejected_words``, ``reserved_commands``
     - out
     - 16
     - saturating counts


Output word phase
-----------------

The edge clock sequencer parks the shared edge clock after the first start and after every later lock.
It stops the clock from the word clock, so the CLKDIVF always stops at the same state, and restarts it at
a crossing clock edge, so the first word clock edge after every park has the same phase against the
crossing (Clock Crossings, section Edge clock start and park). A link reset does not stop it.
``output_phase`` numbers the words from the one CLKDIVF reset after configuration and keeps counting
through every park. With ``FIRST_WORD`` = 0, which the top level sets, the first edge after that reset is
word 0, and with 1 (the module default) the second. It launches the processing crossing counter into a
register at tick ``LAUNCH_TICK`` (1 or 2), which holds it for one crossing, and the word clock samples it
only on word 0 edges into ``word_crossing``.

The launch register changes ``LAUNCH_TICK`` ticks after a crossing clock edge, so a word 0 edge at
``phi`` after the crossing clock edge sees a hold margin of ``phi - LAUNCH_TICK * 8.317 ns`` (modulo T)
and a setup margin of T minus that. The two word choices are a word clock apart and the two launch ticks
a tick apart, which gives four sampling margins spread over the crossing, so at least one choice keeps
more than 8 ns on both sides for any phase. The testbench sweeps the edge clock over a whole period with
the CLKDIVF and ECLKSYNCB models and finds the top level's setting (tick 1, first word) between 7.9 and
10.8 ns on both sides on commit 1be658e. The output buffer's read of a late segment has the same margin,
and the setting that keeps more at every phase (tick 2, second word) would move the frames into the 17th
crossing. Choose the parameters from the routed phase of ``clk_word`` against ``clk_crossing_pll``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clock``, ``reset``, ``tick``, ``crossing``, ``counter_valid``
     - in
     - 1, 1, 2, 12, 1
     - processing side
   * - ``word_clock``
     - in
     - 1
     - ``clk_word``
   * - ``divider_reset``
     - in
     - 1
     - the CLKDIVF reset from the edge clock sequencer (asynchronous here)
   * - ``word_zero``
     - out
     - 1
     - the current word clock cycle carries word 0
   * - ``word_crossing``, ``word_crossing_valid``
     - out
     - 12, 1
     - crossing counter sampled at the last word 0 edge


Resources and timing
--------------------

The out-of-context run synthesizes both receivers, both side checks and the latency buffers, and places
and routes them with the word clock at 107 MHz and the processing clock at 160 MHz. A register in front
of the receivers stands for the IDDR71B outputs, and one register per side behind ``force_idle`` stands
for the ODDR71B inputs.

.. list-table::
   :header-rows: 1

   * - Version (runs/ooc-links.md)
     - Logic cells
     - Flip-flops
     - Block RAM
     - Word clock (MHz)
     - Processing clock (MHz)
   * - one scanner per pair, placed link path
     - 16,363
     - 5,962
     - 0
     -
     -
   * - shared scanner, seeds 1 and 2
     - 7,935
     - 6,765
     - 32
     - 119.5, 117.4
     - 171.2, 166.4
   * - check state a clock ahead and probe after a lost lock, seeds 1 and 2
     - 8,683
     - 6,627
     - 32
     - 123.9, 119.5
     - 177.6, 175.1

Logic cells are nextpnr's TRELLIS_COMB after packing. Synthesis gives 6,941 LUT4, 651 CCU2C and 6
TRELLIS_DPR16X4 (the verdict memories). The side checks' own failure counters, which the top level leaves
unconnected, are counted too.


Verification
------------

``tests/unit/links/run.sh`` runs three testbenches and prints ``N passed, N failed``. ``tb_side_check``
is built with Verilator. It reads the model's frames from ``tests/cases/links/check_vectors.txt``
(written by ``tools/make_link_check_vectors.py``), checks a bit-serial check against them and drives the
side check with skews of 0 to 3 words, bit errors, a pair one crossing off, a pair that skips a frame and
late pairs that rejoin before the early ones. The other two are built with Icarus Verilog against the
primitive models in ``tests/primitives``, because Verilator does not delay every edge through the DELAYF
model's intra-assignment delay when the bits are shorter than the delay.

``tb_links`` drives all 32 pairs at 561 Mb/s on one word clock from a front end with a random phase per
pair, up to 5 ns of skew, 60 ps of jitter and a drift of 0.2 ns over 150 us, with an orbit of 192
crossings and a 64-crossing window. Its frames follow the check rule of the specification, computed bit by
bit. It checks alignment from power-up, the centring error, the crossing counter reset, accepts, ticks,
every frame against the sent one, the side error counts (one window fault per side for the counter reset's
load, none else on clean frames, 16 frames failing the check per side after the bit errors, every failed
frame of the sweep of the latest entry from four ticks to none before its read counted once, and no new
count on either side through a reset of one link side and its rejoin), single bit errors on both sides
with the fault-to-output time, a slipped pair, pairs stuck at 0 and at 1 with quiet and with busy data, a
jump of half a bit in the front end's phase, two left pairs moved by 0.6 of a bit three orbits apart, a
resync, a reset of each link side alone and of the processing domain in mid-traffic, the last with a
counter reset right after it, and command errors. After the jump and the moves every pair must be within
0.3 ns of its eye centre. The first moved pair must rejoin within a scan and four orbits of its loss, and
the second within two scans and four orbits, where a scan takes 7 orbits with a 64-crossing window.
``tb_output_phase`` checks the output word phase after a power-up and two relocks at each of six edge clock
phases.

.. list-table::
   :header-rows: 1

   * - ``tb_links``, seed 1 (runs/ooc-links.md)
     - Result
   * - left side, bit error to flagged output, through its register
     - 52.13 to 52.27 ns
   * - right side, bit error to flagged output, without a register
     - 39.98 to 40.07 ns
   * - frame end to the gearbox edge that presents it, left and right
     - 12.92 to 13.06 ns, 13.25 to 13.34 ns
   * - gearbox edge to the first flagged bit, left and right
     - 39.20 ns (22 UI), 26.73 ns (15 UI)
   * - worst case over word positions and taps, left and right
     - 54.02 ns, 41.55 ns
   * - pins to frame strobe
     - 101.6 to 102.9 ns

The testbench takes the right force straight to its serializer and the left force through a word
register, as the framer must. It splits each fault time at the word clock edge that presents the failing
word. The part after that edge is fixed, and the testbench adds it to the latest gearbox wait of any word
position and tap, ``6.5 UI + 127`` taps plus the jitter, to assert the worst case against two crossings
less 4 ns that it allows for ``t_in`` and ``t_out``. The 4 ns are an assumed figure.

``tests/unit/links/plant_bug.sh`` runs the short form of the testbenches on copies of the RTL with one
planted bug each (a wrong check polynomial, the two slot failures joined by AND, the verdict compared at
the read, the odd slot's syndrome left out of its failure, the right window fault counted on every aligned
frame, the lock entries left in the counts, and the eye centre taken at the end of the eye)
and fails unless every one is caught by a check that is not a listed miss. The run takes several minutes,
mostly in the bit-level front end.
