# Whole-design place and route, first run

The first whole design, with the host interface held idle, was synthesized with `synth_ecp5` and placed
and routed once with nextpnr-ecp5 on the committed pin file and its clock constraints:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --placer static \
    --json area.json --lpf constraints/safiro.lpf --textcfg area_seed1.config --report area_seed1_report.json
```

No allow-fail or allow-unconstrained option was used, so nextpnr exited with status 1 on the failed
clocks after writing its reports. Placement took about 25 minutes and routing about 2 hours 20 minutes,
most of it with about 75,000 arcs left in congestion.

## Utilization

```
Info:     Total LUT4s:     67486/83640    80%
Info: 	              DP16KD:      33/    208    15%
Info: 	          MULT18X18D:      40/    156    25%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	          TRELLIS_FF:   44540/  83640    53%
Info: 	        TRELLIS_COMB:   71840/  83640    85%
```

## Clocks

| Clock | Target (MHz) | Placement estimate | Routed |
|---|---|---|---|
| `clk_proc` | 120.24 | 77.91 | 108.79 |
| `clk_word` | 80.16 | 34.32 | 50.35 |
| `clk_eth` | 125 | 102.98 | 108.40 |
| `rgmii_rxc` | 125 | 310.27 | 462.53 |
| `clk_crossing_pll` | 40.08 | 230.15 | 260.08 |
| `clk_crossing` | 40.08 | 1739.13 | 1154.73 |

nextpnr reported no hold violation.

## Failing clocks, causes and fixes

The word clock is limited by the missing-edge force, which is sampled on the falling edge of the word
clock and reaches the serializer inputs through the framer's multiplexers without a register, so it has
half a word clock (6.24 ns) for 9.93 ns of path, 8.34 ns of it routing:

```
Info:   clk-to-q  0.40  0.40 Source outputs.edge_monitor.fall_older_TRELLIS_FF_Q.Q
Info:      setup  0.10  9.93 Source trig_out[0]$tr_io$IOL.TXDATA1
Info: 1.59 ns logic, 8.34 ns routing
```

The force must be registered on the rising edge beside the output cells. That adds up to one word clock to
the missing-edge path (45.5 ns at most today), so the detector has to decide on fewer samples to stay
within two crossings. In this netlist the left side check's unregistered force also crossed the die to the
right-side serializers. It is registered in the top level since this run.

The processing clock is limited by the engine array's third merge level into the candidate key (9.19 ns,
6.74 ns of routing), and the Ethernet clock by the event reader's record memory output into its byte
multiplexer (9.23 ns, 4.10 ns of it the block RAM's clock-to-output). Both units were pipelined after this
netlist was taken, and both now meet a third above their clock out of context (see the out-of-context run
records of the engine array and of the level-0 buffer).

## What this run decided

At 85% of the LUT4 sites the router needed more than two hours and the clocks fell 10 to 37% short. The
units' pipelining since then has raised the whole design to 109% of the LUT4 sites after packing, so the
next full run needs the area reduced first, mainly in the engine array and the link receivers. The
picture of that run has since been replaced by the latest placement (see the last section).

## Not checked

The run was made on the netlist of an earlier commit, with the host interface held idle, so the Ethernet
block, the register server and every later timing fix are not in it. Only seed 1 was run. The crossings
between PLLs are listed by nextpnr as maximum delays and were not checked against the crossing table.


# Whole-design placement after the area work

The units were rebuilt for area and latency, and the whole design was synthesized and packed again with
`flow/full/synth.sh` and `flow/full/pack.sh`. Two netlists were then given to nextpnr-ecp5 with
`flow/full/pnr.sh` (committed pin file, `--placer static`, the floorplan of `flow/full/floorplan.py`).

| Commit | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| 63ad5f7 (before) | 92,457 (110%) | 62,576 (74%) | 54 | 40 |
| 26c0897 | 83,361 (99%) | 65,765 (78%) | 146 | 28 |
| ef53329 | 79,621 (95%) | 63,883 (76%) | 146 | 28 |
| ba2ebc9 | 71,942 (86%) | 64,773 (77%) | 146 | 28 |

Neither netlist could be placed. On 26c0897 (seeds 1 and 2) and on ef53329 (seeds 1 to 4) the static
placer's spreading converged, but its strict legalisation of all 95,584 cells did not return within 40
minutes on any seed, and the runs were stopped. The heap placer, tried once on ef53329 seed 1, gave up:

```
ERROR: Unable to find legal placement for cell 'fitters.lane[1].fit.rematch.find_six.group_low_TRELLIS_FF_Q_10'
of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

At 95% of the LUT4 sites the slices left free do not match the control sets (clock, clock enable and
local reset) of the flip-flops still to be placed, so the design must come down further before any
clock can be measured. 
The netlist of ba2ebc9, with the smaller engine and fitter arrays, packs to 71,942 TRELLIS_COMB (86%)
and 64,773 flip-flops (77%). Seeds 1 and 2 converged in the static placer's spreading after about 25
minutes but stayed in the strict legalisation of 98,149 cells for another 40 minutes, and the runs were
stopped to free the machine. The first run's netlist, at 85% of the LUT4 sites, had 113 fewer block RAMs
and about 20,000 fewer flip-flops and placed in about 25 minutes in all, so the flip-flops and their
control sets, not the LUT4 count alone, now appear to set the limit.

No clock, hold or crossing figure exists for these netlists, and no placement picture was drawn.


# Whole-design placement with fewer flip-flops

## What held the placer

The netlist of eed5931 (71,771 TRELLIS_COMB, 64,885 flip-flops, 146 DP16KD) was given to nextpnr-ecp5
three more times with the committed pin file and floorplan. The static placer's strict legalisation did
not return within 37 minutes on seed 1, and seed 2 was stopped while legalising. The heap placer, with its
per-cell attempt limit removed (`--placer-heap-cell-placement-timeout 0`), stayed in the legalisation of its
first iteration for 43 minutes. In nextpnr's ECP5 legality check the eight flip-flops of a logic tile share
one clock and one local reset, and the two of a slice share their clock enable, so a netlist whose
flip-flops fill three quarters of the sites leaves the legaliser few tiles to move a flip-flop into.

## Flip-flop cuts

| Unit | eed5931 | 7792e79 | How |
|---|---|---|---|
| Hit maps | 16,221 | 9,213 | bins of earlier crossings instead of six ticks of delayed lines |
| Fitter array | 16,693 | 6,510 | map and hit histories in 45 more DP16KD, window map on their output registers |
| Engine array | 16,460 | 12,864 | pick tree registered once, crossing queue in LUT RAM, leaner merge |
| Link status into the processing clock | 1,792 | about 90 | one whole pair at a time through a handshake into LUT RAM |
| Whole design | 64,885 | 42,273 | |

## Runs

| Commit | TRELLIS_COMB | TRELLIS_FF | DP16KD | Result |
|---|---|---|---|---|
| eed5931 | 71,771 (85%) | 64,885 (77%) | 146 | static seeds 1 and 2, heap seed 1: no legal placement |
| 02eb2c0 (first cuts) | 71,819 (85%) | 42,606 (50%) | 191 | static seed 2 placed, seed 1 still legalising after 60 minutes; router2 had 133,936 overused wires after its second iteration (about 45 minutes) and was stopped |
| 7792e79 | 70,123 (83%) | 42,273 (50%) | 191 | all four static seeds placed in 30 to 35 minutes; routing (router1) not finished, see below |

On 7792e79 the strict legalisation raised the spread placement's wirelength by 38 to 47% (983,617 to
1,076,889 after legalising), against 34% on the first run's netlist and 91% on 02eb2c0, and the annealer
then brought seed 3 to 831,687. The placement estimates, before routing:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_proc` | 120.24 | 53.40 | 46.74 | 49.93 | 41.88 |
| `clk_word` | 80.16 | 47.24 | 48.38 | 64.23 | 44.17 |
| `clk_eth` | 125 | 67.17 | 68.88 | 70.85 | 71.31 |
| `rgmii_rxc` | 125 | 102.86 | 129.80 | 175.13 | 102.21 |
| `clk_crossing_pll` | 40.08 | 131.15 | 122.20 | 102.74 | 192.05 |

nextpnr prints no path detail before routing, so the causes below come from the out-of-context records
and the utilization, not from this run's paths. Every unit that meets 160 MHz alone falls to 42 to 53 MHz
here, so the loss is in placement spread, not in logic depth: 83% of the LUT4 sites and 91% of the block
RAMs are used, the block RAMs sit in fixed rows across the die, and the fitter's 1,344-bit window map now
leaves 38 of them, so the lanes' slice shifters are drawn across the rows. The intended fixes are to bring
the engine array to its estimate (37,186 TRELLIS_COMB against 23,100), which frees the most area, to keep
each unit's block RAMs in one region of the floorplan with its logic, and to register the wide buses (map
fan-out, window map) once more where they cross the die.

Routing on router1 had about 322,000 arcs to route. After 33 minutes seeds 1 and 3 had about 250,000 left,
with a quarter of the batches ripping up, and seeds 2 and 4 were ripping up more than half of each batch
at up to 190 s a batch, so they were stopped to give the other runs the machine. After 72 minutes of
routing seed 1 still had 234,307 arcs and seed 3 214,012, at about 2,000 arcs a minute, and the runs
ended with the session. No routed clock, hold or crossing figure exists for this netlist. At that rate a
seed needs two to three hours more, so the next full run must start early in a session, on fewer seeds
than four if the machine is shared.

An experiment, not kept, took the hit maps' bins through clock enables instead of one set net per bin:
the netlist had 560 clock and local-reset groups instead of 1,904, but 2,884 more LUT4 (73,009
TRELLIS_COMB, 87%). Its legalisation raised the wirelength by 30% (to 944,102) and its placement
estimates were 61.89 MHz for `clk_proc` and 59.85 MHz for `clk_word` on seed 1, so the set nets cost
some of the legaliser's moves but not the bulk of the spread.

The picture `full_placement.png` shades every logic tile of seed 3 by its placed LUTs.


# Whole-design routing attempt at 88% of the LUT4 sites

## Runs

The netlists of caf8b86 (73,277 TRELLIS_COMB, 87.6%; 42,850 flip-flops) and 7fc859a, which adds the
edge clock park and the register and framer mends (73,363 TRELLIS_COMB, 87.7%; 42,858 flip-flops; 191
DP16KD, 91.8%; 28 MULT18X18D), were given to nextpnr-ecp5 0.11.1 with the committed pin file and
floorplan. The engine array's local view copies took the LUT4 count from 83% to 88% since the last
placed netlist (7792e79).

| Run | Placer | Router | Placement | Routing |
|---|---|---|---|---|
| caf8b86 seed 3 | static | router1 | strict legalisation of 77,950 cells had not returned after 40 minutes | stopped |
| caf8b86 seed 3 | static | router2 | as above | stopped |
| caf8b86 seed 1 | heap | router1 | placed in about 28 minutes | 320,613 of 335,999 arcs left after 12 minutes, half of each batch ripping up at 30 to 90 s a batch; stopped |
| caf8b86 seed 2 | heap | router2, 4 threads | placed | overused wires 136,218, 101,587, 85,199, 79,462, 79,165, 83,412, 88,870, 96,447 after iterations 1 to 8 (about 38 minutes); stopped |
| caf8b86 seed 3 | heap | router2, 4 threads, congestion maps | placed | overused wires 132,394 and 96,712 after iterations 1 and 2; stopped for the runs of 7fc859a |
| 7fc859a seed 1 | heap | none (`--no-route`) | placed in 22 minutes | not run |
| 7fc859a seed 1 | heap | router2, 4 threads | placed | overused wires 133,663, 99,365, 82,310, 75,715, 75,475, 78,179, 82,356, 88,128 after iterations 1 to 8; stopped |

The static placer, which placed every seed of 7792e79 at 83%, no longer returns from its strict
legalisation at 88%, while the heap placer places in under half an hour. `make pnr` now runs the heap
placer and router2 by default, and `ROUTE=0` gives a placement alone, so that a picture and the placement
estimates exist when routing fails.

Placement estimates:

| Clock | Target (MHz) | caf8b86 seed 1 | caf8b86 seed 2 | 7fc859a seed 1 |
|---|---|---|---|---|
| `clk_proc` | 120.24 | 52.97 | 54.34 | 55.64 |
| `clk_word` | 80.16 | 61.81 | 62.56 | 71.61 |
| `clk_eth` | 125 | 72.78 | 86.88 | 84.60 |
| `rgmii_rxc` | 125 | 135.65 | 109.87 | 123.30 |
| `clk_crossing_pll` | 40.08 | 153.16 | 147.56 | 180.60 |

## Why it does not route

Neither router converges. router1 makes almost no progress after its first 15,000 arcs, and router2's
overuse stops falling after its fourth or fifth iteration and then rises. The congestion map that router2
wrote after its second iteration on caf8b86 seed 3 spreads over the whole die rather than a few
hot spots: summed over blocks of 12 by 12 tiles, the blocks carry 300 to 4,400 overused wire uses each,
most of them over 2,000, and no block stands out. The overused wires are mostly the short H02 and V02 segments (18,771 and 6,587 uses over
capacity, against 4,305 and 9,103 for the six-tile V06 and H06), and the nets with the most overuse are
the engine array's load strobe (929), the processing reset (917) and the first hit map layer's unpacker
shift (832). With 88% of the LUT4 sites and 92% of the block RAMs in use there is no room left to
spread the logic, so the design must shrink before it can route. The engine array takes about 37,500
TRELLIS_COMB against its estimate of 23,100 and the fitter array about 13,800 against 9,000. The
high-fanout nets could also leave the local wires for the spare primary clock lines (7 of 16 used),
which nextpnr does not do on its own for data nets.

No routed clock, hold or crossing figure exists. The crossing check was run on the placement of
7fc859a seed 1 as if it were routed, to find pairs missing from the crossing table. It found four (the
park request and resume into the word clock, the park flag into the edge clock stop, and the domain reset
requests into the word and crossing reset synchronizers), which are now listed; every pair was then
within its bound on the placement estimates.

The picture `full_placement.png` shades every logic tile of 7fc859a seed 1 by its placed LUTs.

## Experiment: half the engines

To see whether density alone stops the routers, the netlist of a01d9f8 was synthesized once more with
the engine array cut from 14 engines to 7 (a local change, not committed, that leaves half the keys
unsearched). It packs to 52,953 TRELLIS_COMB (63%) and 36,061 flip-flops (43%), so the engines take
about 20,400 TRELLIS_COMB.

| Run | Placer | Router | Result |
|---|---|---|---|
| seed 1 | heap | router2, 4 threads | overused wires 85,821, 53,324, 34,314, 23,634, 17,947, 14,297, 11,921, 10,290, 9,132, 8,524, 7,822, 7,716 after iterations 1 to 12, then rising to 11,282 at iteration 20; stopped |
| seed 2 | heap | router1 | 240,872 arcs left after 52,000 routed, with more than half of each batch ripping up; stopped |

Placement estimates of seed 1: `clk_proc` 49.89 MHz, `clk_word` 64.33 MHz, `clk_eth` 100.88 MHz. So
even at 63% neither router finishes, and the processing clock's estimate is no better than at 88%. The
limit is therefore not the LUT4 count alone. nextpnr names no path before routing, so the paths that
hold the processing clock near 50 MHz are not known; the block RAMs, 92% in use either way and spread
over every RAM row, and the units that read them across the die are the first suspects.

## Placement without timing weights

The netlist of 3dbd37b (72,909 TRELLIS_COMB, 87%) was placed by the heap placer with `--no-tmdriv`, to
see whether the timing weights, which pull critical nets short and leave others long, cause the
congestion.

| Run | Router | Result |
|---|---|---|
| seed 1 | router2, 4 threads | overused wires 137,258, 98,839, 82,171, 78,266, 80,999, 85,913 after iterations 1 to 6; stopped |
| seed 3 | router2, 4 threads, alternative weights | overused wires 86,624 after iteration 1, then falling slowly to 71,737 at iteration 12; stopped by the landing |
| seed 2 | router1 | 283,712 of about 336,000 arcs left after 9 minutes with few rip-ups, then 229,707 after 32 minutes and 231,009 after 41, with half of each batch ripping up; stopped by the landing |
| seed 4 | router1 | 292,168 arcs left after 7 minutes, already ripping up two thirds of each batch; stopped by the landing |

router1 makes headway for longer on a wirelength-only placement, but stalls with about two thirds of
its arcs left, as before. The placement estimates of seed 2 fall to 37.46 MHz for `clk_proc`, 42.86 MHz for
`clk_word` and 66.89 MHz for `clk_eth`. A placement run with `--detailed-timing-report` gave no path
either, since nextpnr fills its critical paths only after routing.


# Place and route after the arrival margin and accept numbering mends

## Runs

The netlists below were synthesized by `flow/full/synth.sh` and placed and routed by nextpnr-ecp5
0.11.1 with the committed pin file, the heap placer, router2 on three threads and the floorplan of the
time, two seeds side by side (the command of `flow/full/pnr.sh` under a time limit).

| Netlist | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| aa1257f | 73,752 (88.2%) | 43,050 | 191 | 60 |
| 5c457ea | 73,900 (88.4%) | 43,050 | 191 | 28 |

aa1257f wrote the early first-bit rule as a product, which Yosys mapped to one multiplier per pair;
5c457ea takes it from a constant per word window, so its runs replace those of aa1257f.

| Run | Placement | Estimates: `clk_proc`, `clk_word`, `clk_eth`, `rgmii_rxc` (MHz) | router2 overused wires by iteration |
|---|---|---|---|
| aa1257f seed 1 | 26 minutes (HeAP 915 s, annealing 630 s) | 54.19, 68.08, 90.07, 163.08 | 138,049, 104,464, 91,187, 87,196, 88,157; stopped |
| aa1257f seed 2 | about 26 minutes | 51.03, 63.78, 81.96, 148.24 | 136,191, 101,835, 86,731, 81,795, 82,565, 86,874; stopped |
| 5c457ea seed 1 | 34 minutes (HeAP 1,433 s, annealing 612 s) | 54.48, 64.26, 77.54, 117.74 | 143,154, 112,578, 100,149, 97,803, 100,367; stopped |
| 5c457ea seed 2 | 33 minutes (HeAP 1,399 s, annealing 580 s) | 53.21, 66.86, 73.28, 121.45 | 148,432, 119,680, 109,625, 109,067, 114,487; stopped |

The targets are 120.24, 80.16, 125 and 125 MHz. The routers behave as on the earlier netlists: router2's
overuse falls for four or five iterations and then rises again, so neither netlist routes, and no routed
clock, hold or crossing figure exists for them. The sign-off of `flow/full/pnr.sh` (crossing report and
timing summary of the routed seeds) therefore has nothing to read and was not run.

## Long nets of the placement

nextpnr names no path before routing, so `flow/full/long_nets.py` was run as a pre-route script on the
placement of 5c457ea seed 1 (the same placement as the run above, `LONG_NETS_STOP=1`). It lists each
net's span from its driver to its farthest user and counts, for each pair of top-level units, the nets
that span 40 tiles or more (the die's logic is 123 by 85 tiles).

| Driver unit | User unit | Nets of 40 tiles or more | Longest (tiles) | Nets |
|---|---|---|---|---|
| engines | engines | 1,805 | 160 | 53,700 |
| fitters | fitters | 1,638 | 118 | 23,093 |
| level0 | level0 | 708 | 104 | 5,098 |
| host | host | 372 | 81 | 9,177 |
| frame_buffer | maps | 219 | 124 | 271 |
| frame_buffer | frame_buffer | 198 | 127 | 1,901 |
| frame_buffer | level0 | 161 | 106 | 192 |
| maps | fitters | 117 | 117 | 2,101 |

The longest nets lie inside single engines: the view registers of engine 10 reach pattern hits of the
same engine 146 to 160 tiles away, and the unit scores of engines 1 and 3 their score registers 120 to
141 tiles away. Of the 400 longest nets other than the constant nets, engines 1, 2 and 3 drive 118 and
fitter lane 1 drives 57. The placer thus spreads single engines and one fitter lane over the whole die,
which explains both the processing clock's estimate of about 54 MHz, against 150 to 180 MHz for the
engine array alone, and part of the congestion, since each of those nets crosses the die on short wires.

## Engine and fitter blocks

To keep each engine and each fitter lane together, four floorplans were tried on the netlist of 5c457ea,
each on seeds 1 and 2, with the committed floorplan's two regions kept. None placed.

| Try | Blocks | Result on both seeds |
|---|---|---|
| 1 | every cell of an engine in one of seven blocks of 22 to 26 columns in each of two bands (rows 2 to 35 and 34 to 70) over the whole width, overlapping by 4 columns; every cell of a fitter lane in rows 71 to 93 | no legal placement for a LUT of engine 7 (seed 1) and of engine 6 (seed 2), whose blocks lay under the region of the right side check and the output path, after 114 million attempts |
| 2 | engines left of column 104, blocks of 21 to 30 columns overlapping by 8, bands of rows 2 to 40 and 30 to 72; fitter lanes in rows 62 to 93 | the same for LUTs of engine 0 |
| 3 | blocks that do not overlap: 14 or 15 columns each left of column 104, bands of rows 2 to 35 and 36 to 69; fitter lanes in rows 71 to 93, split at column 64 | the same for the view shift's LUT of engine 9, whose output feeds flip-flops of engine 9 and of engine 8 |
| 4 | as 3, but only the flip-flops held (15,137 of them), so that no LUT is bound to two blocks and no multiplier to a block without a multiplier site | the same for a LUT of engine 2 in front of a wide multiplexer |

Each failure came from the heap placer's strict legalisation, before its first iteration. nextpnr's
issue "Region constraints are hard to use on a large design" describes that step as sampling sites around
the cell's current place, so a cell that the analytic solution left outside its block, or one packed with
a flip-flop held in a block, is not brought into it. Try 1 also bound the
lanes' multipliers to rows without multiplier sites, which try 4 removed. The block floorplan is kept in
`flow/full/floorplan_blocks.py`, outside the build and CI, and the build uses the committed floorplan.
With the units still spread, the processing clock's placement estimate stays near 54 MHz and the design
does not route.


# Place and route after the lock entry of the side error counts

## Runs

The lock entry of the frame buffer changed the RTL, so the whole design was synthesized, placed and routed
again with `make pnr` (`flow/full/synth.sh`, then `flow/full/pnr.sh`: heap placer, router2 on three
threads, four seeds side by side, the committed pin file and floorplan). A copy of seed 1 with
`--no-route` gave the placement picture. The first run, on a990c42, was stopped in routing when the frame
buffer changed again, and its figures are kept for comparison.

| Netlist | LUT4 after synthesis | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| a990c42 | 62,298 | 73,292 (87%) | 43,082 | 191 | 28 |
| 9a2f043 | 62,798 | 73,792 (88%) | 43,184 (51%) | 191 (91%) | 28 |

| Run | HeAP time | Estimates: `clk_proc`, `clk_word`, `clk_eth`, `rgmii_rxc` (MHz) | router2 overused wires by iteration |
|---|---|---|---|
| a990c42 seed 1 | 1,314 s | 53.93, 58.41, 74.46, 139.16 | 134,918, 101,220, 84,369, 79,060, 79,485; stopped |
| a990c42 seed 2 | 871 s | 53.19, 70.03, 81.62, 120.05 | 132,929, 98,846, 80,201, 73,134, 72,735, 74,929, 80,305; stopped |
| a990c42 seed 3 | 1,069 s | 54.43, 65.93, 83.31, 133.51 | 132,767, 99,051, 81,847, 75,238, 74,016; stopped |
| a990c42 seed 4 | 1,329 s | 58.01, 68.39, 85.56, 149.05 | 135,596, 100,675, 83,384, 77,192, 77,760; stopped |
| 9a2f043 seed 1 | 1,465 s | 54.43, 60.02, 89.73, 118.29 | 141,659, 109,924, 98,121, 96,282, 98,981; stopped |
| 9a2f043 seed 2 | 1,158 s | 52.11, 61.96, 85.33, 158.28 | 133,442, 98,981, 81,131, 74,556, 73,186, 75,447, 80,294; stopped |
| 9a2f043 seed 3 | 1,286 s | 55.87, 60.57, 94.81, 142.59 | 135,732, 101,515, 86,189, 80,709, 81,477, 84,545; stopped |
| 9a2f043 seed 4 | 1,073 s | 48.39, 54.68, 85.74, 134.63 | 139,634, 106,012, 92,166, 88,642, 89,752, 94,904; stopped |

The targets are 120.24, 80.16, 125 and 125 MHz. The 9a2f043 runs placed in 31 to 35 minutes beside the CI
run, and each seed was stopped after its overuse had risen for one or two iterations, 20 to 24 minutes
into routing. The routers behave as on every netlist since 7fc859a, so the design still does not route,
and the 500 LUT4 between the two netlists, of which the 32 lock compares and their ORs should take about
70 (the rest was not traced), move neither the estimates nor the overuse outside the spread of the seeds.

## Sign-off

`flow/full/pnr.sh` ran its checks on the stopped seeds, and both failed, as they must without a routed
seed (the table line as the corrected summary prints it for the same logs):

```
crossing report: FAIL, .../pnr_seed1.log has no finished routing
| 1 | exit 143 | no | not checked | 54.4 FAIL | 60.0 FAIL | 89.7 FAIL | 118.3 FAIL | 173.5 PASS | 1739.1 PASS |
pnr: FAIL, seeds meeting every clock with hold: none
```

The timing summary printed 0 hold violations for a seed that had not routed; it now prints "not checked"
there, and its test asserts it. No routed clock, hold or crossing figure exists for 9a2f043. The picture
`full_placement.png` shades every logic tile of 9a2f043 seed 1 by its placed LUTs.
