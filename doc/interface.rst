Interface
=========

This document lists what you see at the board's ports and registers. The formats on the links are in the
specification, and the pin of every port is in the pin and bank plan.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - I/O standard
     - Bank
     - Function
   * - ``link_in[15:0]``
     - in
     - LVDS, 100 ohm on-chip termination
     - 6, 7 (left)
     - front-end pairs 0 to 15, layers 0 to 2, 561.1 Mb/s
   * - ``link_in[31:16]``
     - in
     - LVDS, 100 ohm on-chip termination
     - 2, 3 (right)
     - front-end pairs 16 to 31, layers 3 to 5, 561.1 Mb/s
   * - ``crossing_clk``
     - in
     - LVDS, 100 ohm on-chip termination
     - left, PLL input
     - crossing clock, 40.079 MHz
   * - ``timing_in``
     - in
     - LVDS, 100 ohm on-chip termination
     - left
     - level-0 accepts and commands, two bits per crossing
   * - ``trig_out[3:0]``
     - out
     - LVDS (true differential output)
     - right
     - best two segments, 56 bits per crossing
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - LVCMOS33
     - top
     - RGMII transmit, 125 MHz double data rate
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - LVCMOS33
     - top
     - RGMII receive, clock on a clock-capable input
   * - ``mdc``, ``mdio``
     - out, in/out
     - LVCMOS33
     - top
     - PHY management, not used by this image: ``mdc`` is held low and ``mdio`` is left at high
       impedance, so the PHY runs on its strapped settings
   * - ``phy_reset_n``
     - out
     - LVCMOS33
     - top
     - PHY reset, active low. Held low from the end of configuration until three Ethernet clock cycles
       after the local PLL locks, about 5 us after the oscillator starts at the PLL model's lock time
   * - ``osc_125``
     - in
     - LVCMOS33
     - top, PLL input
     - local 125 MHz oscillator

The RGMII timing assumes that the PHY adds its internal delay on the receive clock and not on the transmit
clock, which the board forwards 90 degrees late. That is an assumption about the board and is marked so in
the external timing budget.

The board answers at MAC address 02:53:43:43:00:01 and IPv4 address 192.168.10.2, both fixed in the image.
It replies to ARP requests for that address and finds the readout host by ARP, so the readout host must be
on the same network.


Register map
------------

Registers are 32 bits wide at word addresses. The host reaches them through the register protocol. The
protocol has no reject status, so an access that a register refuses (a value out of range, a write to a
read-only or unknown address, a read of the calibration tables) is answered with the timeout status and
changes nothing. Only ``domain_reset``, ``link_offset``, ``level0_latency``, ``calibration_select``,
``readout_address``, ``readout_port`` and the calibration cells accept writes, and every other register is
read-only. A writable field keeps its value through every reset but power-up unless the table says
otherwise. Unused bits read 0, and a write to a writable register ignores them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Fields
     - Reset
     - Side effects
   * - ``0x0000``
     - ``board_id``
     - Ethernet
     - ``[31:0]`` constant ``0x53434331``
     - constant
     - none
   * - ``0x0001``
     - ``build``
     - Ethernet
     - ``[31:0]`` source revision of the image
     - constant
     - none
   * - ``0x0002``
     - ``epoch``
     - Ethernet
     - ``[15:0]`` epoch of the register protocol
     - changes at power-up and Ethernet reset
     - none
   * - ``0x0003``
     - ``clock_status``
     - Ethernet
     - ``[0]`` crossing clock present, ``[1]`` left PLL locked, ``[2]`` right PLL locked,
       ``[3]`` processing PLL locked, ``[4]`` local PLL locked, ``[8]`` crossing clock lost since last
       read (clears on read)
     - 0
     - reading clears bit 8
   * - ``0x0004``
     - ``domain_reset``
     - Ethernet
     - ``[0]`` left link, ``[1]`` right link, ``[2]`` processing, ``[3]`` output. Writing 1 holds the
       domain in reset, writing 0 releases it.
     - 0
     - the domain's registers answer with a timeout while it is held
   * - ``0x0100``
     - ``link_offset``
     - processing
     - ``[11:0]`` value loaded into the crossing counter by the crossing counter reset
     - built-in default
     - takes effect at the next crossing counter reset
   * - ``0x0101``
     - ``level0_latency``
     - processing
     - ``[8:0]`` ``L``, 20 to 400; other values are refused
     - 100
     - applies to accepts from the next crossing on
   * - ``0x0102``
     - ``crossing_status``
     - processing
     - ``[11:0]`` crossing counter, ``[31:16]`` orbits since power-up (low bits)
     - 0
     - none
   * - ``0x0103``
     - ``command_errors``
     - processing
     - ``[15:0]`` rejected command words, ``[31:16]`` reserved commands
     - 0
     - none
   * - ``0x0104``
     - ``accept_count``
     - processing
     - ``[31:0]`` accepts since the event counter reset
     - 0
     - none
   * - ``0x0200 + 4p``
     - ``link_status[p]``
     - processing
     - ``[0]`` aligned, ``[7:1]`` DELAYF tap at the centre of the pair's last eye scan, ``[11:8]`` slips
       (wrapping above 15), ``[13:12]`` arrival margin: 2 when the entry is written at least two ticks
       before its read, 1 when at least one tick before and the pair's first bit comes early enough
       within its word for a latency of 16 crossings, 0 otherwise, ``[31:16]`` training words in error. The margin is live and does
       not show the link's arrival from the crossing before the training window to the window's end,
       because no entries are written in the window. The other fields are taken whole in the word clock,
       one pair at a time, so they are consistent but can be up to about 3 us old.
     - 0
     - none
   * - ``0x0280``, ``0x0281``
     - ``side_errors``
     - processing
     - ``[15:0]`` frames failing the check, ``[31:16]`` window faults, left and right. Only frames whose
       pairs were all aligned through the frame are counted, and such a frame read inside its window counts
       as failing the check when its verdict fails or is missing
     - 0
     - none
   * - ``0x0300``
     - ``candidate_overflow``
     - processing
     - ``[31:0]`` kept candidates dropped beyond six
     - 0
     - none
   * - ``0x0301`` to ``0x0306``
     - ``invalid_hits[l]``
     - processing
     - ``[31:0]`` hits with half-strip codes 224 to 254 in layer ``l``
     - 0
     - none
   * - ``0x0400``
     - ``calibration_select``
     - processing
     - ``[0]`` copy to use from the next training window
     - 0
     - none
   * - ``0x0401``
     - ``calibration_status``
     - processing
     - ``[0]`` copy in use, ``[31:16]`` orbit number (low bits) whose training window made the
       last switch
     - 0
     - none
   * - ``0x1000 + 0x800 × c + 0x100 × l + h``
     - ``calibration[c][l][h]``
     - processing
     - ``[3:0]`` ``cal_pos``, ``[7:4]`` ``cal_time``, both two's complement, copy ``c``, layer ``l``,
       half-strip ``h``
     - 0
     - write only, and a read is refused. A write to the copy in use, or to the copy selected for the
       next window, is refused
   * - ``0x0500``
     - ``readout_address``
     - Ethernet
     - ``[31:0]`` IPv4 address of the readout host
     - 0 (readout off)
     - none
   * - ``0x0501``
     - ``readout_port``
     - Ethernet
     - ``[15:0]`` UDP port of the readout host
     - 0
     - none
   * - ``0x0502``
     - ``readout_counts``
     - Ethernet
     - ``[15:0]`` truncated events, ``[31:16]`` datagrams sent (low bits)
     - 0
     - none
   * - ``0x0503``
     - ``receive_errors``
     - Ethernet
     - ``[15:0]`` received frames with a bad frame check, ``[31:16]`` frames dropped for a full receive FIFO
     - 0
     - none


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two clients write the same register
     - The board executes requests in the order in which they arrive at the MAC, and the last write
       stays. Each client gets its own reply.
   * - A client retries a request that is still executing
     - The retry is held until the first finishes, and then gets the stored reply. The write executes
       once.
   * - The host writes the calibration copy in use
     - Refused, so a running fit never sees a half-written table.
   * - The host writes ``calibration_select`` twice before a training window
     - The last value is applied at the window.
   * - An accept arrives while the processing domain is in reset
     - The accept is dropped and not counted.
   * - An accept selects a crossing being overwritten in the ring
     - Cannot happen. ``L`` is limited to 400 and the ring holds 512 crossings.
   * - Two accepts on consecutive crossings
     - Both are built, each from its own three crossings, so a crossing record can appear in two events.
   * - The host writes ``level0_latency`` while accepts arrive
     - An accept uses the value in force at its crossing, which its event header records.
   * - A register access to a domain in reset or without clock
     - The access gets a timeout reply, at once when the domain is held in reset or its PLL is unlocked,
       otherwise after 1024 Ethernet clock cycles (8.2 us). A write that meets the start of a processing
       reset can still land although it is answered with a timeout.
