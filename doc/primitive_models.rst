Primitive Simulation Models
===========================

Yosys declares the ECP5 clock and I/O primitives and the MULT18X18D multiplier only as black boxes, so
the testbenches simulate them through behavioural models under ``tests/primitives/``. Each model has the
module name, port names, port order, parameter names and parameter defaults of the Yosys ECP5 black-box
cell library, so the RTL and the synthesized netlists simulate unchanged. The models run in Verilator 5
with ``--timing`` and in Icarus Verilog 13, and they are never synthesized.

The DP16KD of the Yosys simulation library declares the block RAM's ports and parameters but has no
behaviour, so the block RAM has a model of its own as well, ``tests/primitives/DP16KD.v``. The RTL
instantiates it directly (the fitter's history RAMs), and every netlist simulation uses it.

All figures below use these symbols. ``h`` is half an ECLK period, which is one bit at the link rate
(1.7822 ns at 280.553 MHz). ``P`` is an SCLK rising edge, and "edges" counts both edges of ECLK.


Latencies and bit order
-----------------------

These are the figures that the specification's latency table takes from the primitives. A figure
marked (A) is a model assumption, because no Lattice document available to the project states it. The
other figures come from these documents:

- [HSIO] ECP5 and ECP5-5G High-Speed I/O Interface (Lattice technical note), section BW_ALIGN, which
  states that each ALIGNWD pulse rotates the 7:1 word by two bits and that seven pulses visit all seven
  positions.
- [LIB] the Lattice ECP5 simulation library, cell models DELAYF, ODDRX1F, IDDRX2F and ODDRX2F, for the
  25 ps tap and 7-bit tap counter, the MOVE, DIRECTION, LOADN and CFLAG rules, the earliest bit on Q0,
  the first bit leaving from D0, the two-stage ALIGNWD synchronizer and the ODDRX1F pipeline.
- [DS] ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK PLL Timing, for the 8 to 400 MHz input,
  400 to 800 MHz VCO and 3.125 to 400 MHz output ranges.
- [CELLS] the Yosys ECP5 black-box cell library, for every port, parameter and default.
- [MAP] the ECP5 block RAM mapping of Yosys (``brams_16kd.txt`` and ``brams_map_16kd.v`` in its Lattice
  library). It gives the read-during-write result of each write mode, the priority of a synchronous
  reset over the clock enable, the zero output after configuration, the byte enables on AD1 and AD0,
  the pins of the 36-bit mode and the packing of INITVAL.

.. list-table::
   :header-rows: 1
   :widths: 12 34 16 22 16

   * - Primitive
     - Latency
     - Bit order
     - At the project's rates
     - Source
   * - IDDR71B
     - The word presented at ``P`` holds the samples taken at the edges ``P-(j+6)h`` to ``P-jh``.
       ``j`` is 6 after RST (A). Each rising edge of ALIGNWD changes ``j`` by two bits,
       through 6, 4, 2, 7, 5, 3, 1 and back to 6, and the first word that changes is the one presented
       at the first SCLK edge after the edge on which ALIGNWD rose.
     - Q0 is the earliest bit, Q6 the latest.
     - Q0 sampled 21.39 ns and Q6 sampled 10.69 ns before ``P`` after RST.
     - step [HSIO], order and synchronizer [LIB], ``j`` after RST (A)
   * - ODDR71B
     - The word captured at ``P`` leaves as D0 from the edge ``P+8h``, D1 from ``P+9h`` and so on,
       each for ``h`` (A).
     - D0 first, D6 last.
     - D0 leaves 14.26 ns after ``P``.
     - order [LIB], eight edges (A)
   * - ODDR71B into IDDR71B
     - With a shared ECLK and SCLK, no slip and a line delay between 50 ps and ``h-50`` ps, the word
       presented at SCLK edge ``e`` is the word captured at edge ``e-3``. Beyond one bit of delay the
       stream moves one bit later.
     - Dk arrives on Qk.
     - 3 SCLK periods, 37.43 ns.
     - the two rows above
   * - IDDRX1F
     - The sample at SCLK rising edge ``n`` appears on Q0, and the sample at the falling edge after it
       on Q1, both from rising edge ``n+1``.
     - Q0 is the earlier (rising edge) bit.
     - 8 ns on Q0 and 4 ns on Q1 at 125 MHz.
     - [LIB]
   * - ODDRX1F
     - D0 and D1 captured at rising edge ``n`` leave as D0 from rising edge ``n+2`` and D1 from the
       falling edge after it.
     - D0 in the high half, first.
     - D0 leaves 16 ns after capture at 125 MHz.
     - [LIB]
   * - CLKDIVF
     - With DIV "3.5", CDIVX is high for 4h and low for 3h, so its rising edges fall alternately on
       rising and falling CLKI edges. After RST falls, CDIVX rises on the first rising CLKI edge (A).
       Without RST the count holds while CLKI is stopped and resumes from there (A).
       A rising edge of ALIGNWD, taken by two rising CLKI edges, stretches one CDIVX period by one CLKI
       period (A). DIV "2.0" gives 2h high and 2h low.
     - not applicable
     - 12.475 ns period, 7.13 ns high.
     - period from DIV, the rest (A)
   * - ECLKSYNCB
     - ECLKO stops at the second falling ECLKI edge after STOP rises, and restarts with the rising edge
       after the second falling edge that follows the fall of STOP (A).
     - not applicable
     - restart 1.5 to 2.5 ECLK periods after STOP falls.
     - (A)
   * - DELAYF
     - Z follows A after ``tap`` times 25 ps, for tap 0 to 127 (0 to 3.175 ns). No insertion delay is
       added.
     - not applicable
     - one bit at 560 Mb/s is about 71 taps.
     - [LIB]
   * - EHXPLLL
     - LOCK rises one reference period after the first reference edge that comes at least the lock
       time after 8 consecutive stable periods. It falls on the first period more than 0.2 % away from
       the one before it, or 2 to 2.5 periods after the last reference edge.
     - not applicable
     - LOCK about 5.25 µs after the first reference edge with the default lock time.
     - limits [DS], lock behaviour (A)
   * - MULT18X18D
     - Each stage that a ``REG_*_CLK`` parameter names is a register on that clock, and the others pass
       through. With the operand and output registers on CLK0, as Yosys writes the fitter's multipliers,
       the operands taken at rising edge ``n`` give the product on P from edge ``n+1``.
     - P35 is the product's MSB.
     - one ``clk_proc`` cycle (8.317 ns) in the fitter's form.
     - ports and parameters [CELLS], the rest (A)
   * - DP16KD
     - With ``REGMODE`` "NOREG", the word at the address taken at a rising edge of the port clock
       appears on DO from that edge. "OUTREG" passes it on at the next edge at which OCE is high.
     - a word of width ``w`` on DO[w-1:0], or two rows on DOA (even) and DOB (odd) in the 36-bit mode.
     - one ``clk_proc`` cycle, two with "OUTREG".
     - "NOREG" [MAP], "OUTREG" (A)

The latency from a link pin to the receiver word is the IDDR71B figure plus the DELAYF tap. Note that
``j`` after RST, and therefore the number of ALIGNWD pulses the receiver needs, is an assumption. The
alignment search in the receiver must not depend on it.


How the models behave
---------------------

EHXPLLL
~~~~~~~

The model measures every CLKI period and runs its VCO at ``f_CLKI / CLKI_DIV * CLKFB_DIV * DIVfb``,
where ``DIVfb`` is the divider of the output named by FEEDBK_PATH. Every output runs at
``f_VCO / DIV`` with a 50 % duty cycle. The feedback output's rising edges sit on the CLKI rising edges
plus a static phase offset that is drawn again at every lock, uniformly within 300 ps either side. The
other outputs keep their CPHASE and FPHASE distance from the feedback output, counting
``CPHASE + FPHASE/8 - (DIV - 1)`` VCO periods for each output, so that CPHASE equal to ``DIV - 1``
means no shift. The model then follows every reference edge, so slow drift keeps the outputs aligned.

Before the first lock the outputs run at the measured frequency with an arbitrary phase. On a lock they
jump to the locked phase without a pulse shorter than 0.6 of a half period, and LOCK rises one
reference period later. When the reference stops, LOCK falls and the outputs keep their last
frequency for the holdover time, 10 µs by default, and then stop low. This holdover is an assumption
that the architecture relies on. When the reference returns, the model locks again after the lock
time, with new random draws.

The dividers can start on a different VCO cycle at every lock. The model draws which of the
``CLKFB_DIV`` feedback edges meets the reference, and which of the ``CLKI_DIV`` reference edges the
detector uses. Outputs whose period is longer than the feedback period therefore take one of several
phases against CLKI (three for 40 MHz on CLKOS with a 120 MHz feedback divided by 3). Outputs that the
feedback period divides are not affected.

With external feedback (FEEDBK_PATH "CLKOP", "CLKOS", "CLKOS2", "CLKOS3" or "USERCLOCK") the model
locks only while CLKFB toggles, and it reports an error otherwise. It treats the CLKFB path as having
no delay. The INT feedback paths ignore CLKFB, and CLKINTFB carries the feedback output.

RST acts only with PLLRST_ENA "ENABLED" and STDBY only with STDBY_ENABLE "ENABLED". Either one stops
the outputs low and clears LOCK at once. With DPHASE_SOURCE "ENABLED", each falling edge of PHASESTEP
moves the output chosen by PHASESEL (0 for CLKOS, 1 for CLKOS2, 2 for CLKOS3, 3 for CLKOP) by an
eighth of a VCO period, later for PHASEDIR low. A disabled output stays low. REFCLK is CLKI, and
INTLOCK equals LOCK.

The model reports an error when CLKI leaves 8 to 400 MHz, the VCO leaves 400 to 800 MHz, an enabled
output exceeds 400 MHz or a divider leaves 1 to 128.

Edge clocks and gearboxes
~~~~~~~~~~~~~~~~~~~~~~~~~

IDDR71B samples D on both ECLK edges and frames each word against the SCLK edge itself, so any SCLK
phase works and no synchronizing sequence is required. Q changes only on SCLK rising edges. A change of
D within 50 ps of an ECLK edge resolves to a random bit, which is what makes the eye scan of the
loopback testbench show its edges. RST clears Q at once and restores the starting window.

ODDR71B captures D0 to D6 on the SCLK rising edge and shifts them out on the ECLK edges after it. If
SCLK stops while ECLK runs, it repeats the last word. If ECLK stops, Q holds its last bit and the
shifting resumes where it stopped when ECLK returns (A). RST drives Q low. IDDR71B likewise holds its
samples and its word window while ECLK is stopped.

A control input that changes in the same time step as the clock edge that samples it is taken as
changing after that edge, as a register output in hardware would. This holds for ALIGNWD, RST and STOP
in CLKDIVF, IDDR71B and ECLKSYNCB.

DELAYF
~~~~~~

The tap starts at DEL_VALUE and returns to it, with the direction cleared, while LOADN is low. MOVE
is ignored while LOADN is low. DIRECTION is taken as MOVE rises, and the tap moves by one as MOVE
falls, up for DIRECTION low. CFLAG is high at tap 127 moving up and at tap 0 moving down, and the tap
never wraps.

MULT18X18D
~~~~~~~~~~

The model multiplies two 18-bit operands into a 36-bit product. Each operand is extended by its own sign
control (SIGNEDA, SIGNEDB), so a signed operand times an unsigned one gives the two's complement product.
SIGNEDP is high when either operand is signed (A). SOURCEA and SOURCEB take the operand from the shift
inputs SRIA and SRIB instead of A and B.

Five registers can be enabled: the A, B and C inputs, the pipeline stage behind the multiplier and the
output. ``REG_x_CLK`` picks CLK0 to CLK3 or "NONE", ``REG_x_CE`` one of CE0 to CE3 and ``REG_x_RST`` one
of RST0 to RST3. The operand registers also hold their sign controls. A reset clears its register whether
the enable is high or not (A), synchronously, or at once with RESETMODE "ASYNC". Every register starts at
0. ROA, ROB and ROC carry the operands as the multiplier sees them, after their input registers, and
SROA and SROB repeat ROA and ROB for the next block's shift inputs (A). The C input reaches only ROC.

An open or unknown input reads as low. Settings that the model does not cover print an ``ERROR`` line at
elaboration, so a netlist that needs one cannot pass unnoticed. They are HIGHSPEED_CLK other than "NONE",
MULT_BYPASS "ENABLED", SOURCEB_MODE other than "B_SHIFT", CAS_MATCH_REG "TRUE", a CLKn_DIV other than
"ENABLED", and register clocks, enables or resets outside the names above. GSR is ignored.

DP16KD
~~~~~~

The model holds 1024 rows of 18 bits and fills them from ``INITVAL_00`` to ``INITVAL_3F``, sixteen rows
per line, each in the low 18 bits of a 20-bit field [MAP]. Each port reads and writes one unit of its own
width, placed in the rows as the table shows. In the 18-bit mode AD1 and AD0 are the write enables of
the high and low 9-bit byte [MAP]. The 1, 2 and 4-bit units fill bits 0 to 7 and then 9 to 16, so they
never reach the two ninth bits (A).

.. list-table::
   :header-rows: 1

   * - Width
     - Row
     - Unit within the row
   * - 1, 2, 4
     - AD13 to AD4
     - unit ``AD[3:0] / w`` of the 16 bits outside bits 8 and 17
   * - 9
     - AD13 to AD4
     - bits 8 to 0 for AD3 low, 17 to 9 for AD3 high
   * - 18
     - AD13 to AD4
     - the whole row, written byte by byte under AD1 and AD0
   * - 36 (A writes, B reads)
     - AD13 to AD5 select a pair of rows
     - the even row on DIA and DOA, the odd row on DIB and DOB, written under the byte enables ADA0
       (DIA8 to DIA0) to ADA3 (DIB17 to DIB9)

A port acts at the rising edge of its clock while CE is high and CS2 to CS0 equal its ``CSDECODE``.
It then writes when WE is high and reads otherwise. During a write, "NORMAL" keeps the previous output,
"WRITETHROUGH" outputs the new word and "READBEFOREWRITE" the old one [MAP]. With ``DATA_WIDTH_A`` 36,
port A only writes, and port B reads the pair of rows when ``DATA_WIDTH_B`` is 36 or a narrower unit
otherwise. Every output starts at zero.

With ``REGMODE`` "OUTREG" the port has an output register. At each clock edge with OCE high it takes the
word that the read latch held before that edge, and it holds its word otherwise. In the 36-bit read both
halves pass through the latch and register of port B, under CLKB, CEB, OCEB and RSTB, and ``REGMODE_A``
must equal ``REGMODE_B`` (A). RST clears the output register if the port has one and the read latch
otherwise. It acts whether CE is high or not [MAP] and whatever the chip select is (A), and it never
touches the rows. ``RESETMODE`` "SYNC" clears at the clock edge, and "ASYNC" clears at once and for as
long as RST is high. With ``ASYNC_RESET_RELEASE`` "SYNC" the first clock edge after RST falls still
counts as reset (A). A control pin whose ``*MUX`` parameter is "INV" is inverted.

The model stops with an ``ERROR`` line when a width, register mode, write mode, reset mode, chip
select decode, ``GSR`` or ``INIT_DATA`` value is outside the device's set, when ``DATA_WIDTH_B`` is 36
without ``DATA_WIDTH_A`` 36, and when port B writes while port A is 36 bits wide.


Using the models
----------------

Add the model files and the include directory to the simulation, and leave them out of synthesis.
An input left open reads as low in Verilator and as high impedance in Icarus, and every model treats
both as inactive.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tests/primitives/EHXPLLL.v``
     - PLL
   * - ``tests/primitives/ECLKSYNCB.v``, ``CLKDIVF.v``
     - edge clock gate and divider
   * - ``tests/primitives/DELAYF.v``
     - input delay
   * - ``tests/primitives/IDDR71B.v``, ``ODDR71B.v``
     - 7:1 gearboxes
   * - ``tests/primitives/IDDRX1F.v``, ``ODDRX1F.v``
     - DDR registers
   * - ``tests/primitives/MULT18X18D.v``
     - 18 by 18 multiplier
   * - ``tests/primitives/primitive_random.vh``
     - random streams, included by EHXPLLL and IDDR71B
   * - ``tests/primitives/DP16KD.v``
     - block RAM

For Icarus, compile with ``iverilog -g2012 -I tests/primitives``. For Verilator, add ``--timing`` and
``-I tests/primitives``. Every model file sets ``timescale 1ns / 1ps``, so you must also pass
``--timescale 1ns/1ps`` to Verilator when other files have no timescale of their own.

The models read these run-time options. Every PLL and IDDR71B instance derives its own random stream
from ``+primitive_seed`` and its instance path, so a run repeats exactly with the same seed in both
simulators.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Effect
   * - ``+primitive_seed=N``
     - 1
     - seed of all random draws
   * - ``+pll_lock_ns=N``
     - 5000
     - lock time after the reference has been stable for 8 periods
   * - ``+pll_holdover_ns=N``
     - 10000
     - how long the outputs run on after the reference stops
   * - ``+pll_offset_ps=N``
     - 300
     - largest static phase offset either side
   * - ``+pll_tolerance_ppm=N``
     - 2000
     - period change that drops LOCK
   * - ``+pll_ambiguity=0``
     - 1
     - turns the divider phase draw off
   * - ``+iddr_window_ps=N``
     - 100
     - width of the IDDR71B sampling window in which D resolves randomly
   * - ``+iddr_random_start``
     - off
     - starts each IDDR71B at a random window after RST, to exercise the alignment search

The define ``IDDR71B_SLIP_BITS`` (default 2) sets the bits moved per ALIGNWD pulse.

The netlist smoke test (``tests/gate/run.sh``), the fitter's own netlist test
(``tests/unit/fitter/run_netlist.sh``) and the gate mode of ``tests/tb/run.sh`` simulate the
multipliers with ``tests/primitives/MULT18X18D.v`` and the block RAMs with ``tests/primitives/DP16KD.v``.
That model drives SIGNEDP as the OR of the sign controls, because a product with a signed operand is
signed. No device document read here defines SIGNEDP, and the design does not use it.

``tests/primitives/run.sh`` builds every model testbench in both simulators under
``build/primitives/``, then plants faults in copies of the models and expects their testbenches to fail.
It prints one line per check and ends with ``N passed, N failed``, and it exits non-zero on any failure.

``tb_mult18x18d`` checks the multiplier against a 64-bit reference product on random operands, with the
extreme values in every eighth draw. It covers the form that Yosys writes (operand and output registers
on CLK0), no registers, every register on CLK1 with CE2 and an asynchronous RST3, the shift inputs, a
held enable with the other clocks and enables toggling, the asynchronous clear and open pins. Its two
planted faults drop the sign extension and bypass the output register.

``tb_dp16kd`` checks the block RAM against reference rows kept in the testbench, which place the narrow
units with their own arithmetic. It reads INITVAL contents 18 and 1 bits wide with the other pins open,
runs a directed asynchronous reset with both releases, and then drives 3000 cycles of random traffic
into five block RAMs at once: a true dual-port RAM of 18 bits with byte enables and synchronous resets,
the fitter's form (36-bit write with byte enables, 36-bit read through both output registers, OCE and
RST), 9 and 2-bit reads of the same 36-bit writes, an 18-bit "WRITETHROUGH" port beside a 4-bit
"READBEFOREWRITE" port, and two 9-bit ports behind chip selects "0b101" and "0b010", port B on an
inverted clock. The testbench never lets both ports touch one row at the same edge while either writes.
Its four planted faults bypass the output register, ignore the byte enables, ignore the chip select
of port A and place the narrow units over the ninth bits. ``tests/gate/check_dp16kd.sh`` also compares
six memories synthesized by Yosys, run through the model, with their RTL.


What is not modelled
--------------------

The models carry no I/O buffer, insertion or clock-network delay, no jitter and no setup or hold checks.
The GSR parameter, the TRIM parameters, PLL_LOCK_MODE, PLL_LOCK_DELAY, INT_LOCK_STICKY, PHASELOADREG,
PLLWAKESYNC and ENCLKOP to ENCLKOS3 have no effect, and outputs with an odd divider keep a 50 % duty
cycle. DEL_MODE values other than "USER_DEFINED" start at tap 0, because their characterised start value
is unknown, and a DEL_VALUE given as a string is not accepted. IDDR71B and ODDR71B do not reproduce the
word errors that the hardware shows when ECLK, CLKDIVF and the gearboxes leave reset out of step, so a
missing STOP and RST sequence is not caught. They also keep step with the CLKDIVF through every stop of
ECLK and every jump of its phase, so they cannot show a divider or gearbox that slips at a park of the
edge clock or at a PLL relock. The design assumes that the device keeps step in the same way. The hardware may also present the words after RST with its
lanes rotated rather than with Q0 earliest, which ``+iddr_random_start`` only approximates.

The multiplier has no cascade through ALU54B and no C-port arithmetic, and the shift outputs are an
assumption.

The block RAM has no cascading and ignores ``GSR``, ``WID`` and ``INIT_DATA``. Its data and address pins
cannot be inverted, because the ``DIA0MUX`` to ``ADB13MUX`` parameters are not declared, so a netlist
that sets one fails to build. Port collisions are not reported. A read of a row that the other port
writes at the same edge returns the old word, and two writes to one row at the same edge leave the
later of the two, whereas the hardware result of both is undefined. A port that its chip select
deselects holds its output (A). No ECP5 memory usage guide was available, so the ``REGMODE`` "OUTREG"
behaviour, the 36-bit read under port B's controls and the layout of the narrow units rest on the
Yosys mapping and on assumptions. The last of these is checked only against Yosys itself.
