# Fitter array out-of-context runs

The fitter array (`segment_fitters`) takes the engine array's candidates as they stream in, two places
a tick on `candidate_pair[2:0]`, and runs places 2p and 2p+1 in lanes 0 and 1. Each lane rematches
every pattern on the OR of bins N-2 to N+2, chooses one hit per layer, fits it and hands its word to
the best-two selection. The segment strobe of crossing N follows its `candidate_pair[2]` tick by
exactly 13 ticks for every `ENGINE_LATENCY` from 12 to 20.

| Tick after the pair tick | Step in the lane |
|---|---|
| 0 | key registered, one copy per layer and one for the pipeline |
| 1 | map slice shifted by key bits 7:2 |
| 2 | last slice shift, layers present per pattern registered |
| 3 | layers counted per pattern, first level of the lowest-pattern search |
| 4 | best pattern and layer count |
| 5 | window tables read, absolute window start, place mask and layer mask registered |
| 6 | every stored hit compared with its window, weight tables addressed by the layer mask |
| 7 | lowest slot of the first bin with a match |
| 8 | hit data read from the lane RAM, start selection and calibrated times registered |
| 9 | positions completed into the multipliers, time sum registered |
| 10 | products added in pairs, time sum scaled and squared |
| 11 | sums, spread and mean complete |
| 12 | fields clamped and graded, best two selected from the six words |
| 13 | `segment_strobe` |

## Running the flow

From the repository root:

```
flow/ooc/run_fitter.sh
```

The script synthesizes `segment_fitters` with `synth_ecp5` at the default `ENGINE_LATENCY` of 14,
places and routes it on seeds 1 and 2 side by side with `nice -n 5 nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --out-of-context --placer static --freq 160`, and prints the maximum frequency of
every seed and the placed utilisation. Set `SEEDS` or `FREQUENCY` to change the defaults. The products
land in `build/fitter2/ooc/`. The target is 160 MHz, a third above the 120.237 MHz processing clock.

## Results

The unit reaches 152.46 and 150.83 MHz against the 160 MHz target, so it meets the 120.237 MHz
processing clock but not the margin of a third. It takes 13,730 TRELLIS_COMB, within the 14,000
allowed. The two seeds are limited by different paths of the same kind, a few LUT4 levels whose
routes take three quarters of the tick:

| Seed | Maximum frequency | Limiting path |
|---|---|---|
| 1 | 152.46 MHz | hit matches through the priority selection to the slot register, 5.07 ns of route |
| 2 | 150.83 MHz | hit data read and calibrated time into the address of the square table in block RAM |

```
Info:   clk-to-q  0.40  0.40 Source lane[1].fit.choice[2].pick.match_TRELLIS_FF_Q_7.Q
Info:    routing  1.35  6.56 Net lane[1].fit.choice[2].pick.pair_1_..._L6MUX21_SD_Z[0] (78,59) -> (71,44)
Info: 1.49 ns logic, 5.07 ns routing
ERROR: Max frequency for clock 'clock': 152.46 MHz (FAIL at 160.00 MHz)
Info:    routing  1.55  6.43 Net lane[1].fit.fit.time_bin[4][5] (57,41) -> (58,22)
Info:      setup  0.20  6.63 Source lane[1].fit.fit.squares[4].scaled_squares.0.0.ADA9
ERROR: Max frequency for clock 'clock': 150.83 MHz (FAIL at 160.00 MHz)
```

| Resource | Before | After | Device |
|---|---|---|---|
| Latency F, `candidate_pair[2]` tick to `segment_strobe` | 11 | 13 | |
| TRELLIS_COMB placed (LUT4 sites, two per CCU2C, RAM) | 20,608 | 13,730 | 83,640 |
| TRELLIS_FF | 18,396 | 16,693 | 83,640 |
| TRELLIS_DPR16X4 | 108 | 108 | |
| MULT18X18D | 28 | 28 | 156 |
| DP16KD | 24 | 24 | 208 |
| Maximum frequency, seeds 1 and 2 | 116.35, 112.60 MHz | 152.46, 150.83 MHz | |

## Where the area went

Each carry chain costs nextpnr two more CCU2C, a feed-in at its head and a feed-out at its tail,
whatever its length, so a short adder takes four TRELLIS_COMB on top of its own cells. The previous
hit choice spent 720 chains on offsets and window comparisons, some 2,900 sites in feed cells alone.
The comparison now forms each window's absolute start once per layer and lane, and tests every stored
hit against it with eight AND terms in the carry logic of one chain (`INJECT1` set, so a half passes
the carry only where its LUT4 is true). Six terms check that the hit's pair index less the start's
pair index is 0 or 1 without forming the difference, two check the hit's low bits against a place
mask, and the hit's valid flag enters as the carry. Three hits share one chain, separated by a half
whose LUT4 is zero, which hands out the previous result on its sum and loads the next valid flag.
A hit costs ten TRELLIS_COMB against about thirty before.

The low two bits of every hit now travel in the hit data RAM instead of through the priority
selection, which had spent 80 LUT4 per layer and lane on them. After the read they select one of
four widened window starts, low - 1 to low + 2, together with the start's own low bits and the sign
of `cal_pos`. Small sums and every clamp moved into bit logic, and the spread is formed once as
n S2 - S1^2 and graded against constants, which replaced six 19-bit chains per lane.

## Timing

The registered window tables removed the route from the tables to the comparators, but then the
slices of the six layers, which sit far apart, fed every pattern's layer count and the first search
level in the same tick (9.19 ns on seed 1). The layers present are now registered ahead of the
counts, which costs the thirteenth tick. The hit data read, the start selection and the route into
the DSP column came next (8.65 ns). The start selection and the low position bits are now
registered next to the RAM, and the multipliers of the positions and of the time sum take that
operand unregistered, so the route into the DSP column and the multiplier share the following
tick. nextpnr charges an unregistered MULT18X18D input 2.63 ns of setup. The last step built the
start selection from LUT4 and PFUMX cells by hand, because synthesis had put two LUT4 levels and a
long route between the selection register and the multiplier.

The remaining paths are short in logic. A standalone run of one hit choice places its priority
selection in 4.55 ns, against 6.56 ns inside the unit, so the loss is in the spread of a lane
across the die. The next steps would be to register the per-bin results of the selection, which
would cost a fourteenth tick, or to keep each lane inside a region, which has not been tried. The
square table could be addressed from the registered time instead, with its output going straight
into the pair adder, which has not been tried either.

## Run history

Each row is one synthesis placed and routed on seeds 1 and 2 (maximum frequency after routing).

| Version | F | TRELLIS_COMB | Seed 1 | Seed 2 | Limiting path |
|---|---|---|---|---|---|
| previous round | 11 | 20,608 | 116.35 | 112.60 | window table route to the comparators |
| registered window start, one chain per hit | 12 | 15,691 | 108.84 | 121.09 | slices to layer counts and first search level |
| layers present registered, three hits a chain | 13 | 14,680 | 146.95 | 132.49 | priority selection (seed 1), time sum into its multiplier (seed 2) |
| low bits in the RAM, start selected after the read | 13 | 14,162 | 115.63 | 129.97 | RAM read, start selection, route into the multiplier |
| spread graded by constants, positions registered in the fabric | 13 | 13,793 | 138.62 | 141.94 | RAM read and start selection into the position register |
| start selection registered, position completed into the multiplier | 13 | 13,691 | 145.33 | 148.68 | start selection through two LUT4 levels into the multiplier |
| start selection as two LUT4 and a PFUMX per bit | 13 | 13,730 | 152.46 | 150.83 | priority selection (seed 1), hit data read into the square table address (seed 2) |

## Not checked

Only the default bank at `ENGINE_LATENCY` 14 was placed and routed. The unit testbench covers engine
latencies 12, 13, 14, 15, 16 and 20 and the grown bank at 16; latencies 17 to 19 were not simulated.
Hold is not reported separately. The unit is timed without its neighbours, so the paths from the
engine array's candidate registers into the key copies and from the hit map unit into the history
are left to the full-device runs.

The AND terms rely on the CCU2C behaviour with `INJECT1` set as the Yosys cell model gives it (the
carry passes only where the LUT4 is true). nextpnr's own feed-in uses the same setting, but only
with a LUT4 that is always true, and the behaviour has not been checked on a device. The term
equations were checked exhaustively against h - s in [0, w) for every start from -16 to 238, width
1 to 3 and half-strip 0 to 223 by a script kept outside the repository. The unit run checks the
synthesized hit choice against its behavioural model, with a planted wrong term that it catches.

nextpnr times a MULT18X18D with one registered and one unregistered input as if neither were
registered, so the weights into the position multipliers and the scale into the mean multiplier are
timed more pessimistically than the device needs. The 2.63 ns setup of an unregistered input is
nextpnr's figure and has not been compared with the vendor's timing.

Nextpnr also sees a path along each three-hit chain through the separating halves, although their
LUT4 is zero and the carry cannot pass. Such a path spans up to 26 halves and, when it is reported,
overstates the delay.

The weights are read by the layer mask of the rematch, while the positions come from the hit choice.
The two agree whenever the rematch map and the stored hits come from the same frames, which the hit
map unit guarantees and the testbench models, but no check in the fitter enforces it.

The netlist simulation (`tests/unit/fitter/run_netlist.sh`) ran the synthesized netlist of the final
version against the model and passed all 477 crossings. It uses a block RAM and a multiplier model
written for the settings the fitter uses, and neither model has been compared with the device.
