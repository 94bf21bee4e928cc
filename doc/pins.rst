Pin and Bank Plan
=================

The board's LFE5U-85F (speed grade 8, CABGA381) takes its LVDS links on the left and right sides at
2.5 V and its Ethernet port on the top side at 3.3 V. Layers 1 to 3 arrive on the left (pairs 0 to 15)
together with the crossing clock and the timing pair. Layers 4 to 6 arrive on the right (pairs 16 to 31),
and the four trigger output pairs leave from the right as well. The RGMII port, the PHY management pins
and the 125 MHz oscillator sit on the top. The bottom bank carries configuration only.

The pin file is ``constraints/safiro.lpf``. It is frozen: closure, the grown pattern bank and every later
change of the design keep these pins. Every pin was taken from the Trellis database of the device
(``iodb.json``, package CABGA381), and ``tools/check_pins.py`` checks the pin file against that database
every time the I/O skeleton is built.

Banks
-----

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Bank
     - Side
     - VCCIO
     - Contents
   * - 7
     - left, upper
     - 2.5 V
     - crossing clock, link pairs 0 to 14
   * - 6
     - left, lower
     - 2.5 V
     - link pair 15, timing pair
   * - 2
     - right, upper
     - 2.5 V
     - link pairs 16 to 31
   * - 3
     - right, lower
     - 2.5 V
     - trigger outputs 0 to 3
   * - 1
     - top, right half
     - 3.3 V
     - RGMII, MDC, MDIO, PHY reset, 125 MHz oscillator
   * - 0
     - top, left half
     - 3.3 V
     - unused, supplied at 3.3 V by the board
   * - 8
     - bottom
     - configuration voltage
     - configuration

Pair rules
----------

Every LVDS port is declared on the true pin of its pair only, and nextpnr places the complement. The
complement pin is listed in the tables so that you can check the board netlist against it. Inputs use
``IO_TYPE=LVDS`` with the 100 ohm on-chip termination (``DIFFRESISTOR=100``). The outputs use
``IO_TYPE=LVDS`` without termination.

The device limits where each kind of pair can go, and the pin check enforces these limits:

* An LVDS input and its IDDR71B need the A or C pin of a pin group (the A/B or the C/D pair). nextpnr
  rejects IDDR71B and ODDR71B on a B or D pin.
* A true LVDS output driver exists only on the A pin of an A/B pair on the left and right sides. nextpnr
  accepts an LVDS output on a C pin without a message, and the bitstream packer then fails with
  ``cannot set OUTPUT_LVDS``, so the pin check is the first place that catches this mistake.
* The 100 ohm termination exists on the A and C pins of the left and right sides only.
* The crossing clock must sit on a PLL input of the left side (ULC_GPLL0T_IN), the oscillator on a PLL
  input of the top side (URC_GPLL1T_IN) and the PHY's receive clock on a primary clock pin (PCLKT).

Left side
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 8 10 10 34

   * - Port
     - Pin
     - Complement
     - Bank
     - Standard
     - Direction
     - Function
   * - ``crossing_clk``
     - A4
     - A5
     - 7
     - LVDS
     - input
     - crossing clock, ULC_GPLL0T_IN
   * - ``link_in[0]``
     - B5
     - C5
     - 7
     - LVDS
     - input
     - link pair 0
   * - ``link_in[1]``
     - C4
     - B4
     - 7
     - LVDS
     - input
     - link pair 1
   * - ``link_in[2]``
     - A3
     - B3
     - 7
     - LVDS
     - input
     - link pair 2
   * - ``link_in[3]``
     - E4
     - D5
     - 7
     - LVDS
     - input
     - link pair 3
   * - ``link_in[4]``
     - C3
     - D3
     - 7
     - LVDS
     - input
     - link pair 4
   * - ``link_in[5]``
     - F4
     - E3
     - 7
     - LVDS
     - input
     - link pair 5
   * - ``link_in[6]``
     - E5
     - F5
     - 7
     - LVDS
     - input
     - link pair 6
   * - ``link_in[7]``
     - A2
     - B1
     - 7
     - LVDS
     - input
     - link pair 7
   * - ``link_in[8]``
     - B2
     - C2
     - 7
     - LVDS
     - input
     - link pair 8 (VREF1_7 pin, no reference standard in the bank)
   * - ``link_in[9]``
     - C1
     - D1
     - 7
     - LVDS
     - input
     - link pair 9
   * - ``link_in[10]``
     - D2
     - E1
     - 7
     - LVDS
     - input
     - link pair 10
   * - ``link_in[11]``
     - H4
     - G5
     - 7
     - LVDS
     - input
     - link pair 11
   * - ``link_in[12]``
     - H5
     - H3
     - 7
     - LVDS
     - input
     - link pair 12
   * - ``link_in[13]``
     - G3
     - F3
     - 7
     - LVDS
     - input
     - link pair 13
   * - ``link_in[14]``
     - F2
     - E2
     - 7
     - LVDS
     - input
     - link pair 14
   * - ``link_in[15]``
     - G2
     - F1
     - 6
     - LVDS
     - input
     - link pair 15
   * - ``timing_in``
     - H2
     - G1
     - 6
     - LVDS
     - input
     - level-0 accepts and commands, sampled by IDDRX1F on ``clk_crossing_pll``

Right side
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 8 10 10 34

   * - Port
     - Pin
     - Complement
     - Bank
     - Standard
     - Direction
     - Function
   * - ``link_in[16]``
     - E16
     - F16
     - 2
     - LVDS
     - input
     - link pair 16
   * - ``link_in[17]``
     - D18
     - E17
     - 2
     - LVDS
     - input
     - link pair 17
   * - ``link_in[18]``
     - E18
     - F18
     - 2
     - LVDS
     - input
     - link pair 18
   * - ``link_in[19]``
     - F17
     - G18
     - 2
     - LVDS
     - input
     - link pair 19
   * - ``link_in[20]``
     - G16
     - H16
     - 2
     - LVDS
     - input
     - link pair 20
   * - ``link_in[21]``
     - H18
     - H17
     - 2
     - LVDS
     - input
     - link pair 21
   * - ``link_in[22]``
     - J17
     - J16
     - 2
     - LVDS
     - input
     - link pair 22
   * - ``link_in[23]``
     - K16
     - K17
     - 2
     - LVDS
     - input
     - link pair 23
   * - ``link_in[24]``
     - C20
     - D19
     - 2
     - LVDS
     - input
     - link pair 24
   * - ``link_in[25]``
     - D20
     - E19
     - 2
     - LVDS
     - input
     - link pair 25 (VREF1_2 pin, no reference standard in the bank)
   * - ``link_in[26]``
     - E20
     - F19
     - 2
     - LVDS
     - input
     - link pair 26
   * - ``link_in[27]``
     - F20
     - G20
     - 2
     - LVDS
     - input
     - link pair 27
   * - ``link_in[28]``
     - G19
     - H20
     - 2
     - LVDS
     - input
     - link pair 28
   * - ``link_in[29]``
     - J18
     - K18
     - 2
     - LVDS
     - input
     - link pair 29
   * - ``link_in[30]``
     - J19
     - K19
     - 2
     - LVDS
     - input
     - link pair 30
   * - ``link_in[31]``
     - J20
     - K20
     - 2
     - LVDS
     - input
     - link pair 31
   * - ``trig_out[0]``
     - L20
     - M20
     - 3
     - LVDS
     - output
     - trigger output pair 0, ODDR71B
   * - ``trig_out[1]``
     - L16
     - L17
     - 3
     - LVDS
     - output
     - trigger output pair 1, ODDR71B
   * - ``trig_out[2]``
     - N16
     - M17
     - 3
     - LVDS
     - output
     - trigger output pair 2, ODDR71B
   * - ``trig_out[3]``
     - N17
     - P16
     - 3
     - LVDS
     - output
     - trigger output pair 3, ODDR71B (complement on the VREF1_3 pin)

The upper right PLL input pair (C18, D17) is left free.

Top side
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 26 10 30

   * - Port
     - Pin
     - Bank
     - Standard
     - Direction
     - Function
   * - ``osc_125``
     - A19
     - 1
     - LVCMOS33, no pull
     - input
     - 125 MHz oscillator, URC_GPLL1T_IN
   * - ``rgmii_rxc``
     - B12
     - 1
     - LVCMOS33, no pull
     - input
     - PHY receive clock, PCLKT1_0
   * - ``rgmii_rx_ctl``
     - C12
     - 1
     - LVCMOS33, no pull
     - input
     - RX_DV and RX_ER, IDDRX1F
   * - ``rgmii_rxd[0]``
     - A12
     - 1
     - LVCMOS33, no pull
     - input
     - receive data, IDDRX1F
   * - ``rgmii_rxd[1]``
     - A13
     - 1
     - LVCMOS33, no pull
     - input
     - receive data, IDDRX1F
   * - ``rgmii_rxd[2]``
     - B13
     - 1
     - LVCMOS33, no pull
     - input
     - receive data, IDDRX1F
   * - ``rgmii_rxd[3]``
     - C13
     - 1
     - LVCMOS33, no pull
     - input
     - receive data, IDDRX1F
   * - ``rgmii_txc``
     - D13
     - 1
     - LVCMOS33, 8 mA, fast
     - output
     - transmit clock, ODDRX1F on ``clk_eth_90``
   * - ``rgmii_tx_ctl``
     - E13
     - 1
     - LVCMOS33, 8 mA, fast
     - output
     - TX_EN and TX_ER, ODDRX1F
   * - ``rgmii_txd[0]``
     - A14
     - 1
     - LVCMOS33, 8 mA, fast
     - output
     - transmit data, ODDRX1F
   * - ``rgmii_txd[1]``
     - C14
     - 1
     - LVCMOS33, 8 mA, fast
     - output
     - transmit data, ODDRX1F
   * - ``rgmii_txd[2]``
     - D14
     - 1
     - LVCMOS33, 8 mA, fast
     - output
     - transmit data, ODDRX1F
   * - ``rgmii_txd[3]``
     - E14
     - 1
     - LVCMOS33, 8 mA, fast
     - output
     - transmit data, ODDRX1F
   * - ``mdc``
     - A15
     - 1
     - LVCMOS33, 4 mA, slow
     - output
     - PHY management clock (assumed wiring)
   * - ``mdio``
     - B15
     - 1
     - LVCMOS33, 4 mA, slow, pull-up
     - bidirectional
     - PHY management data (assumed wiring)
   * - ``phy_reset_n``
     - C15
     - 1
     - LVCMOS33, 4 mA, slow
     - output
     - PHY reset, active low (assumed wiring)

Clock resources
---------------

The pin file constrains the three clock pins (``crossing_clk`` at 40.079 MHz, ``osc_125`` and
``rgmii_rxc`` at 125 MHz), and nextpnr derives every PLL and divider output from them. The four PLLs are
pinned to their sites in ``rtl/clock_generation.v``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - PLL
     - Site
     - Reference and outputs
   * - left link
     - upper left (``X1/Y4/EHXPLL_UL``)
     - ``crossing_clk`` on the pin's dedicated input, 280.553 MHz to the bank 7 ECLKSYNCB, which drives
       the edge clock of banks 7 and 6
   * - processing
     - lower left (``X2/Y94/EHXPLL_LL``)
     - ``crossing_clk`` through a global buffer (DCCA), 120.237 MHz and 40.079 MHz
   * - right link
     - lower right (``X124/Y94/EHXPLL_LR``)
     - ``crossing_clk`` through the same global buffer, 280.553 MHz to the bank 3 ECLKSYNCB, which drives
       the edge clock of banks 3 and 2
   * - Ethernet
     - upper right (``X125/Y4/EHXPLL_UR``)
     - ``osc_125`` on the pin's dedicated input, 125 MHz and 125 MHz at 90 degrees

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 14 22 28

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - FEEDBK_PATH
     - VCO
     - Outputs (divider, CPHASE, FPHASE)
   * - left and right link
     - 1
     - 1
     - INT_OS2
     - 561.11 MHz
     - CLKOP 280.553 MHz (2, 1, 0), CLKOS2 40.079 MHz for feedback (14, 13, 0)
   * - processing
     - 1
     - 1
     - INT_OS
     - 721.42 MHz
     - CLKOP 120.237 MHz (6, 5, 0), CLKOS 40.079 MHz (18, 17, 0)
   * - Ethernet
     - 1
     - 1
     - INT_OP
     - 625 MHz
     - CLKOP 125 MHz (5, 4, 0), CLKOS 125 MHz at 90 degrees (5, 5, 2)

A CPHASE of the divider minus one gives zero phase, so the 40 MHz and 120 MHz outputs of the processing
PLL rise together, and the Ethernet CLKOS is 1.25 VCO periods (2 ns) behind CLKOP. Every crossing-fed
PLL feeds back from an output at the crossing frequency with a feedback divider of 1. With a larger
feedback divider the loop can settle on any of its counts, and the 40 MHz copy and the word clocks would
then come up at a different phase against the crossing after a relock, which changes the latency.
``tests/pins/run.sh`` checks that the phases stay put after side resets and a relock, and it plants a
feedback divider of 3 to show that the check fails. It also checks that each relock parks every edge
clock exactly once and resets no divider or gearbox, and it plants a sequencer that never parks, whose
word clock phase must then move at a 10 ns phase jump of the crossing clock.

The crossing clock reaches the left link PLL directly: the routed net runs from the pad of A4 through
the PLL's reference input mux to its CLKI, with no fabric wire. The processing and right link PLLs take
the global copy. Without the global buffer nextpnr routes their reference through general fabric wiring
across the die. The right link PLL must sit on the right, because a PLL drives only the edge
clocks of its own side, and with the oscillator on the upper right PLL that leaves the lower right site.

One left PLL can also drive both sides' edge clocks through the edge-clock bridge. nextpnr places the
ECLKBRIDGECS on the left side and its ECLKSYNCB at the bridge site, promotes the bridged clock to edge
clock 1 of banks 2, 3, 6 and 7, and takes a single CLKDIVF on the right side, so the left, right and
output word clocks become one clock. ``rtl/clock_generation.v`` builds this arrangement when
``SHARED_EDGE_CLOCK`` is 1, and the right link PLL is then not used. Note that nextpnr does not time the
edge clock against the divided clock in the I/O cells, so the skew that the bridge adds on the far side is
not checked by the tools.

Checking the pin file
---------------------

Run the check on its own with::

    python3 tools/check_pins.py constraints/safiro.lpf --table

It reads ``iodb.json`` from the installed Trellis database (``TRELLIS_DB`` overrides the location) and
fails when the database cannot be read. It checks that every port of the top level has exactly one
location and one I/O setting, that every pin is bonded in CABGA381 and lies in the bank of its side, that
every LVDS port is on a true pin whose complement is bonded and free, that the clocks are on the function
pins above, that no pin is used twice, that the bank supplies match the table above and that the three
clock frequencies are given. ``tests/test_check_pins.py`` plants 21 faults from
``tests/cases/pin_faults.txt`` in copies of the pin file and fails unless the check reports each one, and
it also checks that the port tables of this document match the pin file.

``flow/skeleton/run.sh`` runs the check, synthesizes the I/O skeleton (``flow/skeleton/skeleton_top.v``,
every I/O and clock primitive of the final design with trivial logic behind it), places and routes it
with the pin file and packs the bitstream. The record of that run is in the run notes of the skeleton.

Assumptions
-----------

The following points are not fixed by the board documents that the design has, and they must be
confirmed against the schematic:

* MDC, MDIO and the PHY reset are wired to the top side (bank 1) as listed.
* The PHY adds its own delay to RXC and not to TXC. The receive pins are captured on RXC as it arrives,
  and TXC is sent 90 degrees after the data.
* MDIO has a pull-up on the board. The internal pull-up is enabled as well.
* The oscillator is a single-ended 3.3 V output.
* The board has no termination resistors at the FPGA's LVDS inputs, so the on-chip 100 ohm termination
  is used, and the trigger's receiver terminates the output pairs.
* The VREF pins of banks 7, 2 and 3 (B2, D20, P16) are ordinary I/O, because no referenced standard is
  used in these banks.
