RGMII Timing Budget
===================

The RGMII port runs at 125 MHz on both edges, so every bit has a window of half a period, 4.0 ns. The
board centres the clock in the data in both directions, but in different ways. On transmit the FPGA
forwards TXC from the local PLL's 90 degree output (``clk_eth_90``), so the clock edge leaves 2.0 ns after
the data edge and the PHY's own transmit delay must be off. On receive the PHY adds its internal receive
clock delay, so RXC arrives centred in RXD and RX_CTL, and the FPGA samples them with IDDRX1F on RXC taken
from a clock-capable pin through the primary clock network. Every register of the port sits in the I/O
cells (``rgmii_io``), so the fabric adds no delay to these paths.

The figures marked *assumed* are not taken from a measurement or from a tool. nextpnr has no model of
input and output delays at the pins, so none of this budget is checked by the place-and-route runs. You
must replace the assumed figures with those of the PHY's data sheet and of the device data sheet (the
external switching characteristics for generic DDR X1 interfaces) before a board is built.


Transmit
--------

The data pins and TXC all leave from ODDRX1F registers in the top bank. The data registers run on
``clk_eth`` and the clock register on ``clk_eth_90``, which comes from the same PLL. The budget is the
spread of the clock edge against the data edge at the PHY's pins.

.. list-table::
   :header-rows: 1

   * - Term
     - Value (ns)
     - Source
   * - Nominal clock delay after the data edge
     - 2.00
     - a quarter of the 8.0 ns period
   * - Output skew between ODDRX1F pins of one bank
     - 0.20
     - assumed
   * - CLKOS phase error against CLKOP
     - 0.10
     - assumed
   * - Skew of the two primary clocks at the I/O cells
     - 0.20
     - assumed
   * - PLL output jitter, peak
     - 0.10
     - assumed
   * - Trace length mismatch on the board (8 mm)
     - 0.05
     - assumed
   * - Duty cycle error of the data half periods
     - 0.20
     - assumed

The clock-to-data offset is therefore 2.00 ns plus or minus 0.65 ns at the PHY. The setup time is the
smallest offset and the hold time is the shortest half period less the largest offset.

.. list-table::
   :header-rows: 1

   * - Check
     - Available (ns)
     - Required (ns)
     - Margin (ns)
   * - Setup at the FPGA pins against RGMII 2.0 TsetupT
     - 1.40
     - 1.20
     - 0.20
   * - Hold at the FPGA pins against RGMII 2.0 TholdT
     - 1.20
     - 1.20
     - 0.00
   * - Setup at the PHY pins (PHY without transmit delay)
     - 1.35
     - 1.00 (assumed PHY figure)
     - 0.35
   * - Hold at the PHY pins (PHY without transmit delay)
     - 1.15
     - 0.80 (assumed PHY figure)
     - 0.35

The hold at the FPGA pins has no margin against the RGMII figure. It is the duty cycle term that uses it
up, and the PHY's own requirement is still met by 0.35 ns. If the PHY's transmit delay is on, the clock
edge lands 4.0 ns after the data edge, on the next transition, and the port does not work. The PHY's
strap or register setting that turns it off is therefore part of this budget.


Receive
-------

The PHY with its receive delay on (RGMII-ID) guarantees that RXD and RX_CTL are stable for at least
1.2 ns before and after each RXC edge at its pins (RGMII 2.0 TsetupT and TholdT). The trace mismatch of
0.05 ns (assumed) leaves 1.15 ns on each side at the FPGA pins.

Inside the FPGA the data runs from the pin straight to its IDDRX1F, while RXC runs from its pin through
the primary clock network. The sampling instant therefore moves by the offset

   D = (RXC pin to IDDRX1F clock) - (data pin to IDDRX1F input)

against the clock edge at the pins. With an IDDRX1F setup and hold of 0.30 ns each (assumed), the window
is met when D lies between -0.85 ns and +0.85 ns.

.. list-table::
   :header-rows: 1

   * - Term
     - Value (ns)
     - Source
   * - Data valid before and after RXC at the PHY pins
     - 1.20
     - RGMII 2.0, PHY with receive delay (assumed setting)
   * - Trace length mismatch on the board
     - 0.05
     - assumed
   * - IDDRX1F setup and hold
     - 0.30
     - assumed
   * - Allowed offset D
     - -0.85 to +0.85
     - derived
   * - Offset D of this placement
     - not known
     - not reported by nextpnr

The clock network insertion delay is usually longer than the data's input path, so D is positive and may
well exceed 0.85 ns. You have two ways to recover the window, and you should pick one once D is known:

* Add an input delay (DELAYG in its centred-clock mode) on RXD and RX_CTL in ``rgmii_io``, which moves the
  data by the clock's insertion delay.
* If D is close to 2 ns, turn the PHY's receive delay off instead. The clock then arrives with the data at
  the pins, and the insertion delay itself centres the sample.

Neither change touches the logic behind the IDDRX1F, because the receive path takes whole bytes from
``rgmii_io``.


Clocks
------

The receive clock comes from the link partner through the PHY, so it is not locked to the local
oscillator. Both are 125 MHz within 100 ppm (assumed for the oscillator), and the receive FIFO crosses the
difference (see the clock crossings document). A frame is stored whole before the Ethernet clock reads
it. The reader takes one byte every cycle and pauses for three cycles after each frame, while at least
20 bytes of preamble and gap separate two frames on the wire, so a receive clock a few hundred ppm fast
never fills the FIFO.


PHY reset
---------

The budget assumes that the PHY needs a reset pulse on ``phy_reset_n`` of at least 1 us (*assumed*).
The board gives about 5 us, the local PLL's lock time in the primitive models (interface document,
Ports), so about 4 us are left.
