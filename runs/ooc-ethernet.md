# Ethernet host interface out of context

`flow/ooc/run_ethernet.sh` synthesizes `host_interface` (MAC, ARP, receive FIFO, register protocol
server, register bus and readout packetizer, without the `rgmii_io` pin cells) with `synth_ecp5`, and
places and routes it with `nextpnr-ecp5 --out-of-context --placer static` on the LFE5U-85F, speed grade 8.
`flow/ooc/ethernet_clocks.py` constrains `clk_eth` and `clk_eth_rx` to 167 MHz (a third above 125 MHz)
and the register bus target's `clk_proc` to 160 MHz. The script fails when a seed's log lacks the result
of any of the three clocks. The seeds below were run two at a time with `SEEDS="1 2"` and `SEEDS="3 4"`
under `nice -n 5`.

## Area

The unit took 5,536 TRELLIS_COMB after packing against a budget of 4,000. Measured per module
(`synth_ecp5 -noflatten`, each module flattened below itself and packed with `nextpnr-ecp5 --pack-only`),
the register server alone took 2,711, of which 684 were the 114 distributed RAMs of its request FIFO and
reply queue, and the transmitter took 1,156, most of it in the word select over both headers.

The changes that brought the unit to 3,827 are these:

* The request FIFO (four requests, without the reserved byte), the reply queue (eight replies) and the
  four client records are placed in block RAM. The reply no longer carries the epoch, which is added when
  the transmitter takes it. Every reset clears the queue and raises the epoch, so a queued reply still
  carries the epoch under which it was formed.
* The look-up reads the four client records one after the other and compares each with the request
  through one comparator, keeping the fields of the source's own entry. A stored reply is kept as two
  opcode bits, a timeout bit, the address and the data, because only an executed open, read or write is
  stored. The decision now waits for ten quiet cycles instead of three, which is far inside the 84 cycles
  between requests on the wire. Each reply field is picked on its own.
* Yosys maps every comparison with a constant onto a carry chain. The byte positions in the parser and
  the transmitter are therefore looked up as bits of constant masks, and the constant length checks in the
  receiver, the receive FIFO, the parser and the packetizer are written as bit tests.
* The transmit header is built from a table of constant bytes per position and the bytes of the few
  variable fields, in three registered steps, and it runs from the frame count instead of two extra
  position counters. An ARP request's broadcast address comes from the table, which takes a source off the
  descriptor load.

| Module | Before | After |
|---|---|---|
| `register_server` | 2,711 | 1,191 |
| `ethernet_transmit` | 1,156 | 999 |
| `ethernet_parser` | 656 | 569 |
| `readout_packetizer` | 411 | 402 |
| `register_bus` | 252 | 252 |
| `ethernet_receive` with its CRC | 181 | 173 |
| `packet_fifo` | 171 | 148 |
| `address_resolution` | 139 | 139 |
| `ethernet_mac` with all of the MAC above | 2,421 | 2,146 |
| `host_interface`, sum of the modules | 5,789 | 3,985 |
| `host_interface` as the flow packs it | 5,536 | 3,827 |

Figures are TRELLIS_COMB. The sum of the modules is higher than the flow's figure because no logic is
shared across module boundaries. The flow's packed totals are:

| Resource | Before | After |
|---|---|---|
| TRELLIS_COMB | 5,536 | 3,827 |
| TRELLIS_FF | 4,643 | 4,665 |
| TRELLIS_RAMW | 114 | 0 |
| DP16KD | 3 | 21 |

The 18 extra block RAMs hold very little (6 for four requests, 7 for eight replies, 5 for four
records), because a block RAM is at most 36 bits wide. They trade against about 1,000 TRELLIS_COMB.

## Timing after the area changes

The first version with the records in block RAM failed at 156.8 and 149.0 MHz. On seed 1 the route
from the record RAM's output to a register that fed the comparator took 2.12 ns after the RAM's
4.26 ns clock-to-output, and on seed 2 the client comparison drove the enables of the kept fields:

```
Info:   clk-to-q  4.26  4.26 Source server.records.0.1.DOB13
Info:      setup  0.00  6.38 Source server.scanned_TRELLIS_FF_Q_85.M
ERROR: Max frequency for clock    'clk_eth': 156.84 MHz (FAIL at 167.00 MHz)
```

A first register behind the record RAM that drives nothing else, and a registered comparison ahead of
the enables, gave 177.6 and 178.4 MHz on seeds 1 and 2. Seeds 3 and 4 then gave 167.08 and 171.4 MHz. The
path on seed 3 ran from the receive FIFO's commit pointer through a chain of six LUTs, which Yosys had
built for the pointer comparison, into the read enables. Keeping each two-bit part of that comparison
makes it a two-level tree.

## Result

The last version meets 167 MHz on all four seeds. The worst seed is seed 4:

```
Info: Max frequency for clock 'clk_eth_rx': 220.70 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_proc': 258.46 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock    'clk_eth': 171.53 MHz (PASS at 167.00 MHz)
```

| Seed | `clk_eth` (MHz) | `clk_eth_rx` (MHz) | `clk_proc` (MHz) | Limiting `clk_eth` path |
|---|---|---|---|---|
| 1 | 181.79 | 201.17 | 201.49 | packetizer store output to its register |
| 2 | 173.25 | 194.59 | 273.45 | request FIFO read-ahead address into the block RAM |
| 3 | 183.05 | 213.49 | 284.25 | packetizer store output to its register |
| 4 | 171.53 | 220.70 | 258.46 | quiet count reset in the register server |

The routed cross-domain paths, all of them synchronizer inputs or quasi-static fields, are at most
1.14 ns (`clk_eth` to `clk_eth_rx`), 1.66 ns (`clk_eth` to `clk_proc`), 1.38 ns (`clk_eth_rx` to
`clk_eth`) and 1.58 ns (`clk_proc` to `clk_eth`) over the four seeds, far inside their bound of two
destination cycles.

## Earlier timing runs

These runs came before the area changes, with four seeds side by side. The receive clock and the processing clock passed from the first run with a wide margin. The Ethernet
clock did not, and every fix below is a register placed to shorten one kind of path.

The MAC alone first reached 107.7 MHz. Its critical path started at the receive FIFO's block RAM, whose
output has a clock-to-output delay of 4.26 ns, and ran on through the header checksum adder:

```
Info: clk-to-q 4.26 4.26 Source receive_fifo.memory.0.0.DOB0
ERROR: Max frequency for clock    'clk_eth': 107.74 MHz (FAIL at 167.00 MHz)
```

A fabric register behind every block RAM output (the receive FIFO, and later the datagram stores of the
packetizer, which is why payload bytes are requested three cycles ahead), the header checksum summed in
steps during the preamble, Gray pointers converted by per-bit reductions, and a delayed payload capture
brought the MAC alone to 169.9 MHz on seed 1.

With the register server in place, the host interface started at 101.5 MHz, with the client table's
comparisons and its update in one cycle. The look-up now compares in one registered step, reduces the
comparisons to a few flags in a second and decides in a third. A decision is used only once nothing that
it reads has changed for three cycles, so it rests on the table as it stands, as the protocol requires.
The other fixes were the same kind: the write-back entry enables decoded a cycle early, the stage
registers loaded without an enable while the stage ahead is empty, the Ethernet register read and the
status words through registered one-hot selects, the transmit header picked through a registered 32-bit
word, the access timer and the ARP retry timer compared a cycle ahead, and every received byte registered
before the header checks.

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| first, one-request server | 101.5 | | | | 2,860 | 2,518 |
| server compare stage, decide and update split | 146.2 | | | | 3,102 | 2,533 |
| pipelined server, look-up in three steps | 130.3 | | | | 3,517 | 3,476 |
| header a cycle ahead, registered Ethernet read | 151.8 | | | | 3,362 | 3,505 |
| checksum words and frame judgement a cycle late | 168.4 | 162.5 | 163.5 | 157.3 | | |
| payload three cycles ahead, monitor inputs registered | 148.2 | 159.9 | 155.3 | 153.8 | | |
| protocol document followed (new layout, FIFO, queue) | 147.8 | 131.4 | 134.6 | 144.3 | 4,252 | 4,162 |
| write-back enables early, bus read registered | 144.8 | 149.3 | 152.7 | 134.3 | 3,935 | 4,506 |
| received bytes registered | 147.2 | 151.8 | 143.5 | 152.7 | 3,961 | 4,529 |
| header word, status word, queue a cycle late | 150.0 | 141.9 | 157.0 | 133.5 | 3,830 | 4,605 |
| stages loaded without an enable, status address in look-up | 155.0 | 157.4 | 164.1 | 167.1 | 3,476 | 4,581 |
| transmit descriptor loaded when idle, length checks split | 159.8 | 147.1 | 159.3 | 150.5 | 3,501 | 4,583 |
| byte positions decoded from a load count, reply offer registered | 151.7 | 159.0 | 162.6 | 165.2 | 3,501 | 4,628 |
| shared payload address registered before each select | 184.4 | 159.1 | 167.5 | 163.4 | 3,432 | 4,621 |
| FIFO full flag a cycle ahead, token age without zero test | 172.0 | 174.5 | 178.4 | 179.2 | 3,433 | 4,622 |
| look-up hold dropped (covered by the empty-stage wait) | 179.1 | 164.6 | 183.3 | 172.0 | 3,383 | 4,609 |
| reply bytes through a registered word | 166.4 | 179.2 | 185.2 | 182.4 | 3,308 | 4,639 |
| opcode flags decoded on entry to look-up | 172.4 | 176.2 | 181.5 | 185.5 | 3,349 | 4,643 |

Figures are `clk_eth` in MHz (target 167). `clk_eth_rx` stayed between 213 and 246 MHz and `clk_proc`
between 218 and 295 MHz in every run. LUT4 and FF are Yosys counts. The seed-to-seed spread is
about 10 MHz, so a single version can pass on one seed and miss on the next.

Keeping all cells in a region beside the RGMII bank (60 by 38 tiles) did not help (151.9 to 159.0 MHz
on the same netlist), and the region was not kept.

## Not checked

* The cross-domain delays above are read by hand from the logs. No script checks them against their bound.
* The pin cells (`rgmii_io`) and the RGMII input and output timing, which the RGMII timing budget covers
  with assumed figures.
* Hold time. These logs give no hold figures for the unit, and the full design is timed by its own runs.
* Seeds beyond four, and the unit inside the full design, where its placement will differ. Two of the
  four seeds leave less than 4 % of margin.
* The block RAM count of the whole design with the 18 extra block RAMs.
