# Line coverage and netlist smoke test

## Line coverage

The RTL of commit `eed5931` was built into the top-level testbench with Verilator's `--coverage-line`,
and every scenario of `tests/tb/scenarios.txt` wrote its own data file. The data were merged with
`verilator_coverage` and counted per file by `tools/coverage.py`. You repeat the run with

```
TB_JOBS=4 bash tests/tb/coverage.sh --units ethernet,level0
```

which prints the figure of the top-level testbench against the 90% target and fails below it, then
the figure with the unit testbenches merged in. `--reuse` takes the data of the last top-level run, and
`--report-only` keeps a figure below the target from failing the run. The annotated sources are written
to `build/tb/coverage/report/annotated`.

A line counts when it carries a Verilator line or branch point, so only procedural code is measured.
Continuous assignments are not counted, and ten files that hold nothing else have no measured line:
`clock_generation.v`, `half_strip_decoder.v`, `host_interface.v`, `level0_readout.v`,
`link_input_cell.v`, `output_cell.v`, `output_path.v`, `pattern_levels.v`, `pattern_pick.v` and
`timing_input_cell.v`.

The 18 scenarios ran four at a time in 1479 s with the build. A second run of
`tests/tb/coverage.sh` on commit `599dcb7`, with the same RTL, took 650 s for the scenarios on a less
loaded machine and gave the same figures.

| Scenarios | Result |
|---|---|
| 15 scenarios | pass |
| `planted_bug` | fails as it must |
| `reset_processing` | fails, listed miss |
| `reset_ethernet` | not run, listed miss (it stops at once but still writes its data file) |

| Figure | Lines covered | Coverage |
|---|---:|---:|
| top-level testbench, every line | 2452 of 3108 | 78.89% |
| top-level testbench, constant functions left out | 2452 of 3022 | 81.14% |
| with the Ethernet and level-0 unit testbenches | 2937 of 3022 | 97.19% |

The top-level testbench misses the 90% target. The gap is the host side, because the testbench has no
RGMII host model and sends no Ethernet frame, so the receive path, the parser, the register bus and
server, the processing registers and the readout packetizer run only their idle states.

### Per file

Files are listed from the least covered. Every file not listed is fully covered by the top-level
testbench.

| File | Lines | Top level | With units |
|---|---:|---:|---:|
| ethernet_receive.v | 50 | 40.0% | 88.0% |
| processing_registers.v | 69 | 46.4% | 84.1% |
| register_bus.v | 133 | 48.9% | 97.7% |
| ethernet_parser.v | 194 | 49.5% | 100.0% |
| ethernet_transmit.v | 151 | 51.0% | 100.0% |
| packet_fifo.v | 60 | 58.3% | 98.3% |
| generated/fit_tables.vh | 10 | 60.0% | 60.0% |
| readout_packetizer.v | 101 | 61.4% | 96.0% |
| register_server.v | 349 | 64.2% | 98.9% |
| address_resolution.v | 43 | 65.1% | 100.0% |
| side_check_terms.vh | 25 | 72.0% | 72.0% |
| hit_maps.v | 51 | 86.3% | 86.3% |
| ethernet_mac.v | 20 | 90.0% | 95.0% |
| calibration_table.v | 11 | 90.9% | 90.9% |
| link_receiver.v | 277 | 92.8% | 92.8% |
| segment_fit.v | 104 | 93.3% | 93.3% |
| timing_receiver.v | 71 | 94.4% | 94.4% |
| safiro_top.v | 37 | 94.6% | 94.6% |
| clock_monitor.v | 23 | 95.7% | 95.7% |
| event_builder.v | 100 | 98.0% | 100.0% |
| link_frame_buffer.v | 91 | 98.9% | 98.9% |
| pattern_engine.v | 95 | 98.9% | 98.9% |
| total | 3022 | 81.14% | 97.19% |

### Least covered blocks

| Block | Lines | Why it is not reached |
|---|---|---|
| `register_bus.v` 188 to 237, 300 to 319 | 62 | register requests from the host, none in the top-level testbench |
| `ethernet_parser.v` 281 to 392 | 75 | ARP and UDP frame checks, no frame is received |
| `register_server.v` 323 to 351 | 26 | session table updates of client requests |
| `ethernet_transmit.v` 273 to 341 | 49 | ARP replies and UDP register replies |
| `ethernet_receive.v` 75 to 97 | 20 | frame reception on `rgmii_rxd`, held at 0 by the testbench |
| `processing_registers.v` 74 to 88, 119 to 136 | 30 | register writes and reads in the processing clock, reached only by the host |
| `readout_packetizer.v` 150 to 165 | 13 | readout datagrams, sent only after the host has enabled readout and its address is resolved |
| `packet_fifo.v` 73 to 88 | 13 | the receive FIFO of the MAC, which no frame reaches |
| `hit_maps.v` 104 to 110, `calibration_table.v` 30 | 7 | calibration writes from the host |
| `link_receiver.v` 523 to 528, 629 to 639 | 17 | the hop to the next hunting tap when a pair finds no word timing in two scan wraps, which no scenario needs |
| `segment_fit.v` 252 to 261 | 6 | saturation of the key and bend fields, which no case reaches |
| `side_check_terms.vh` 103 to 112, `generated/fit_tables.vh` 137 to 143 | 11 | functions that no module calls (`side_columns`, `fit_weight_a`, `fit_weight_b`) |
| `timing_receiver.v` 151 to 155, `safiro_top.v` 576 to 577 | 6 | event counter reset and reserved timing commands, not sent by the `commands` scenario |

With the unit testbenches merged in, `ethernet_receive.v` still misses its receive error and bad
preamble branches, `processing_registers.v` the reads of seven status registers and the write of the
calibration select, and the processing-path lines above stay as they are.

### Lines left out

`tests/tb/coverage_waivers.txt` leaves out 86 lines, all of them in constant functions (`span`,
`header_constants`, `tree_depth`, `entries`, `place_marks`, `layer_table` and the CRC column functions of
the side check). Verilator evaluates these functions while it elaborates the model, so no simulation
can reach their lines. Each waiver must give a reason and must match a measured line, or the report
fails. No line that runs in simulation is waived.

### Checks of the report

The report fails when `verilator_coverage` is missing, when a data file is missing, empty or holds a
line it cannot parse, when the merged record holds a line it cannot parse, when no line of `rtl/` is
in the data, and when a file with procedural code has no measured line. `tests/flow/test_coverage.py`
keeps these cases, and an empty data file added to the 18 real ones gives

```
coverage: FAIL, build/empty.dat is empty or does not begin with '# SystemC::Coverage-3'
```

### Run on f045af0

`make tb-coverage` on commit f045af0 (the RTL of 5c457ea, with the six procedure scenarios) and the waiver below took 373 s.
The top-level testbench covers 3,058 of 3,194 lines (95.74%), 92.98% before the waivers, and 97.40% with
the Ethernet and level-0 unit testbenches merged. The new constant function `window_tap` of
`link_receiver.v` is waived like the others; before its waiver the figure was 95.47%. On 88ca90c it was
95.78% and 97.45%. `link_receiver.v` is at 93.7%, `processing_registers.v` 75.4%, `ethernet_receive.v`
86.0% and `register_bus.v` 92.6%.

## Netlist smoke test

The smoke test runs the `clean` scenario of the top-level testbench on the synthesized netlist in
place of the RTL, and then `planted_bug`, which flips one output bit and must fail. Two things kept it
from running at first. The DP16KD of the Yosys cell library (`cells_sim.v`) is an empty shell whose
outputs never change, and the netlist of `flow/full/synth.sh` is built for the release orbit of 3564
crossings and a training window of 64, while the short cases use 256 and 16.

`tests/gate/synth.sh` therefore runs the synthesis of `flow/full/synth.sh` with `ORBIT_LENGTH` and
`TRAINING_LENGTH` set to the testbench values and writes a parameter file beside the netlist. The gate
mode of `tests/tb/run.sh` refuses a netlist whose parameter file is missing or names another orbit. It
reads the LUT, flip-flop and carry models of the Yosys library with the project's primitive models,
which include the block RAM model `tests/primitives/DP16KD.v`. You run it with

```
GATE_BUILD=build/gate sh tests/gate/synth.sh
bash tests/tb/run.sh --gate build/gate/top/safiro_top_netlist.v --jobs 4
```

The block RAM model covers every setting in the current netlist, including the output registers
(`REGMODE` "OUTREG") of the fitter's 45 history RAMs, which the earlier netlist model did not have.
A setting outside the model stops the simulation with an error. `tests/gate/check_dp16kd.sh` synthesizes
six memories of `tests/cases/dp16kd/memories.v` (ROMs of width 1, 4 and 9 with contents, a 36-bit
memory with two clocks, a 2-bit read-before-write RAM and an 18-bit write-through RAM), runs each
netlist beside its RTL and compares the outputs. The model passes 200,971 compares with no miss, and
the Yosys shell fails the same check.

| DP16KD settings in the netlist of `6bc0ecc` | Blocks |
|---|---:|
| 36 bits, "NOREG", asynchronous reset | 63 |
| 36 bits, "OUTREG", synchronous reset (fitter history) | 45 |
| 9 bits, "READBEFOREWRITE", asynchronous reset | 37 |
| 18 bits, "READBEFOREWRITE", asynchronous reset | 32 |
| 18 bits, "READBEFOREWRITE", synchronous reset | 12 |
| 4 bits, "READBEFOREWRITE", asynchronous reset | 2 |

The netlist of the current design has fewer flip-flops and more block RAMs than the one of the first
smoke test.

| Netlist at orbit 256 | `eed5931` | `6bc0ecc` |
|---|---:|---:|
| LUT4 | 60,507 | 58,534 |
| TRELLIS_FF | 64,885 | 42,412 |
| CCU2C | 4,042 | 3,825 |
| PFUMX | 5,712 | 6,317 |
| TRELLIS_DPR16X4 | 157 | 174 |
| DP16KD | 146 | 191 |
| MULT18X18D | 28 | 28 |

Both scenarios end as they must on the netlist of `6bc0ecc`, in two builds. The first build read the
block RAM model before its functions were rewritten to avoid a Verilator crash, and the second read
the committed model. Both gave the same lines. The figures of `clean` equal those of the RTL run, and
`planted_bug` fails on the flipped bit:

```
frames: 12354 received, 2695 exact, 731 training (37 more near faults unchecked), 0 flagged as required, 8889 flagged where allowed, 0 dead where allowed, 1 unmatched, 0 pair frames dropped
mismatches 0, latency errors 0, unknown output bits 0, trigger alignments 1, losses 0, accepts sent 62
latency: 16 crossings and 21.300 to 21.302 ns (first frame 420.496 ns)
RESULT: PASS

[308016.8 ns] ERROR: frame 12311 (crossing 7, line 23) got 7c03bdb ca437a2, expected 7c03fdb ca437a2
[322237.4 ns] ERROR: 1 vector frames were never compared
RESULT: FAIL (2 errors)
```

| Step on the shared machine | `eed5931` | `6bc0ecc`, first build | `6bc0ecc`, committed model |
|---|---:|---:|---:|
| synthesis at orbit 256 | 1428 s | 780 s | same netlist |
| Verilator build of the netlist | 2496 s | 2600 s (`-j 4`) | 3254 s (`-j 2`) |
| `clean` on the netlist | 180 s | 207 s | 131 s (2.45 us of simulated time per second) |
| `planted_bug` on the netlist | run by hand | 209 s | 159 s |

The fitter array's own netlist tests pass on the same model. `tests/gate/run.sh` passes 477 of 477
checks, and so does `tests/unit/fitter/run_netlist.sh`. With the model's output register bypassed, the
same fitter netlist fails 142 of 477 checks, so these runs do depend on the output register behaviour.

## Not run and open points

- The release netlist (orbit 3564) has not been simulated. A short case cannot run on it, and the
  warm-up alone would take about 48 orbits of 89 us.
- The smoke test has no timing. It shows that synthesis kept the logic, not that the routed design
  meets its clocks.
- The block RAM model's layout of the 1, 2 and 4-bit widths and of the 36-bit width follows the
  `INITVAL` packing that Yosys writes, checked only against Yosys itself. Its output register
  behaviour is an assumption, because no ECP5 memory usage guide was available.
- The I/O and clock primitives are the project's models in both the RTL and the netlist run, so the
  netlist run does not check them.
- Verilator reports 18 UNOPTFLAT warnings on the netlist, bit loops inside vectors of the fitter lanes
  (16) and of the pattern engines' merge and ranking (2), which run correctly but slow the model.
- Line coverage counts procedural lines only. Continuous assignments and the ten files without
  procedural code are not measured, and neither are toggles or branches of expressions.
- The `datapath` and `links` unit testbenches were not run with coverage, because the lines they reach
  are already covered by the top-level testbench and their builds would have doubled the cost.
- The coverage figure of the top-level testbench stays below 90% until the testbench has an RGMII host
  model that sends register requests and readout requests.
