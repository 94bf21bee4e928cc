# Fitter array out-of-context runs

The fitter array (`segment_fitters`) takes the engine array's candidates as they stream in, two places
a tick on `candidate_pair[2:0]`, and runs places 2p and 2p+1 in lanes 0 and 1. Each lane rematches
every pattern on the OR of bins N-2 to N+2, chooses one hit per layer, fits it and hands its word to
the best-two selection. The segment strobe of crossing N follows its `candidate_pair[2]` tick by
exactly 11 ticks for every `ENGINE_LATENCY` from 12 to 20. The history keeps the maps, hit positions
and failed flags in flip-flops and loads one crossing's window into registers at a fixed tick before
the lanes use it, so the lanes never wait for a map strobe.

| Tick after the pair tick | Step in the lane |
|---|---|
| 0 | key registered, one copy per layer and one for the pipeline |
| 1 | map slice shifted by key bits 7:2 |
| 2 | last slice shift, layers counted per pattern, first level of the lowest-pattern search |
| 3 | best pattern and layer count, hit offsets from the key |
| 4 | window tables, every offset compared with its window, weight tables addressed by the layer mask |
| 5 | lowest slot of the first bin, in the order N, N-1, N+1, N-2, N+2 |
| 6 | hit data read from the lane RAM, positions and times formed into the multipliers and square tables |
| 7 | products, time sum into its multipliers |
| 8 | products added in pairs |
| 9 | sums complete, spread limits formed |
| 10 | fields clamped, best two selected from the six words |
| 11 | `segment_strobe` |

## Running the flow

From the repository root:

```
flow/ooc/run_fitter.sh
```

The script synthesizes `segment_fitters` with `synth_ecp5` at the default `ENGINE_LATENCY` of 14,
places and routes it on seeds 1 and 2 side by side with `nice -n 5 nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --out-of-context --placer static --freq 160`, and prints the maximum frequency of
every seed and the placed utilisation. Set `SEEDS` or `FREQUENCY` to change the defaults. The products
land in `build/fitter/ooc/`. The target is 160 MHz, a third above the 120.237 MHz processing clock.

## Results

The unit does not meet 160 MHz, and at 112.6 MHz it does not meet the 120.237 MHz processing clock
either. Both seeds are limited by the window comparison in tick 4, where the pattern register copy and
the window table sit with the rematch while the thirty comparators of the layer sit across the lane:

| Seed | Maximum frequency | Limiting path |
|---|---|---|
| 1 | 116.35 MHz | layer 3 pattern copy, window table, 3.06 ns of route, offset comparison, match register |
| 2 | 112.60 MHz | the same path in lane 1, 3.51 ns of route |

```
Info:   clk-to-q  0.40  0.40 Source lane[0].fit.rematch.place[3].pattern_copy.key_TRELLIS_FF_Q_1.Q
Info:    routing  3.06  4.74 Net lane[0].fit.low[15] (21,36) -> (87,36)
Info:    routing  1.41  6.46 Net lane[0].fit.low[18] (87,36) -> (77,40)
Info:      setup  0.00  8.60 Source lane[0].fit.choice[3].pick.match_TRELLIS_FF_Q_14.M
Info: 2.20 ns logic, 6.40 ns routing
ERROR: Max frequency for clock 'clock': 116.35 MHz (FAIL at 160.00 MHz)
```

Two ways out are open. A register on the window tables costs one tick (F = 12). Keeping the lane
within a smaller region, so that the tables and the comparators of a layer sit together, keeps F at
11 but has not been tried.

| Resource | Before (six-wide bus) | After | Device |
|---|---|---|---|
| Latency F, `candidate_pair[2]` tick to `segment_strobe` | about 24 | 11 | |
| LUT4, CCU2C in synthesis | 11,096, 2,605 | 9,844, 3,339 | |
| TRELLIS_COMB placed (LUT4 sites, two per CCU2C, RAM) | 18,950 | 20,608 | 83,640 |
| TRELLIS_FF | 20,402 | 18,396 | 83,640 |
| TRELLIS_DPR16X4 | 108 | 108 | |
| MULT18X18D | 40 | 28 | 156 |
| DP16KD | 0 | 24 | 208 |

The area target of 10,000 TRELLIS_COMB is not met. The table gives each module's share in a
hierarchical synthesis (`synth_ecp5 -noflatten`, LUT4 plus two per CCU2C, 17,335 in all), so you can
see where the LUT sites go.

| Module | Instances | LUT4 + 2 CCU2C |
|---|---|---|
| `hit_choice` | 12 | 9,432 |
| `window_slice` | 12 | 3,288 |
| `segment_fit` | 2 | 2,126 |
| `pattern_rematch`, `pattern_levels`, `lowest_flag` | 2, 64, 6 | 1,388 |
| `segment_fitters`, `fitter_lane`, `fitter_history` | 1, 2, 1 | 1,101 |

The hit choice holds more than half. Every lane compares each of the thirty stored hits of a layer
with its window, in two carry chains: the offset from the key while the rematch runs, then the
offset against the window. The first chain is what lets the comparison follow the pattern in one
tick, and it costs about 2,500 sites over the single subtraction from the window start that the
design used before. A design near 10,000 sites needs the hit choice in block RAM, indexed by
half-strip, and not a comparison per stored hit.

## How the latency came down

The lanes start on each pair as it arrives. The history keeps the maps, positions and failed flags in
flip-flops shifted at the map strobe and copies the window of one crossing into registers at a fixed
tick after the strobe, so the lanes read them without waiting for a strobe. The hit data sit in
small RAMs in each lane, written a fixed number of crossings late so that bin N+2 is in place at the
first read and bin N-2 is still there at the last, for every `ENGINE_LATENCY` from 12 to 20.

The slice shift was cut from two registered stages of two shifts to three shifts and one, and the
layer counts moved into the second tick with seven LUT4 per pattern. The lowest-pattern search keeps
its first level beside the counts. Each hit's offset from the key is formed while the rematch runs,
so the window comparison follows the pattern directly. The weights are read from block RAM by the
rematch's layer mask two ticks before the chosen hits arrive, and n times each squared time comes from
a block RAM table addressed by the layer count and the time, in place of its multiplier. The position
8(h - k) + cal_pos is assembled from the window start, the window start less one and the place, so no
adder sits between the RAM read and the multipliers. The best-two order is decided from the layer
count, pattern and key as soon as the rematch has them, and the last tick only selects two of the six
words.

## Run history

Each row is one synthesis placed and routed on seeds 1 and 2 (maximum frequency after routing).

| Version | TRELLIS_COMB | Seed 1 | Seed 2 | Limiting path |
|---|---|---|---|---|
| streamed pairs, 11 ticks | 22,229 | 102.76 | 106.24 | lowest-pattern search, best pattern and the window tables in one tick |
| block RAM weights and squares | 21,575 | 107.90 | 107.79 | the same |
| LUT4 buffers on the pattern, eight-bit offsets | 20,607 | 99.88 | not read | pattern register through the buffers, 3.79 ns of route to one layer's window table |
| kept pattern copy per layer, slice selects fixed | 20,608 | 116.35 | 112.60 | pattern copy, window table and a long route into the layer's offset comparison |

In the first two rows Yosys had folded each window table into a ROM, merged the pattern register
into its read port and put the register behind the table (`lane[0].fit.choice[3].pick.width` in the
path below), which moved the table into the tick of the lowest-pattern search:

```
Info:      logic  0.13  5.70 Source lane[0].fit.rematch.pattern_TRELLIS_FF_Q_2_DI_PFUMX_Z_BLUT_LUT4_Z.OFX
Info:    routing  2.55  8.25 Net lane[0].fit.rematch.found_four_LUT4_C_Z_PFUMX_BLUT_Z[4] (17,65) -> (52,52)
Info:      setup  0.00  9.73 Source lane[0].fit.choice[3].pick.width_TRELLIS_FF_Q_1.DI
Info: Max frequency for clock 'clock': 102.76 MHz (FAIL at 160.00 MHz)
```

A keep attribute on the register did not stop it. LUT4 buffers between the register and the tables
did, but then the single register drove the tables of all six layers, which sit far apart. Each layer
now reads its own kept copy of the pattern register.

Those first three versions also had a wiring fault in the slice shifters: the LUT4 and PFUMX
instances took their selects as bits of a part-select (`key[7:6][0]`), which Yosys did not resolve to
the intended key bits. The RTL simulation takes the behavioural branch and passed, so the fault showed
only when a synthesized slice was simulated against the RTL. Their area and timing figures are
therefore of slightly wrong netlists. The selects are now passed as single bits.

## Not checked

Only the default bank at `ENGINE_LATENCY` 14 was placed and routed. The unit testbench covers engine
latencies 12, 13, 14, 15, 16 and 20 and the grown bank at 16; latencies 17 to 19 were not simulated.
Hold is not reported separately. The unit is timed without its neighbours, so the paths from the
engine array's candidate registers into the fourteen key copies and from the hit map unit into the
history are left to the full-device runs.

The weights are read by the layer mask of the rematch, while the positions come from the hit choice.
The two agree whenever the rematch map and the stored hits come from the same frames, which the hit
map unit guarantees and the testbench models, but no check in the fitter enforces it.

The netlist simulation (`tests/unit/fitter/run_netlist.sh`) runs the synthesized netlist of the final
version against the model and passed all 477 crossings. It uses a block RAM and a multiplier model
written for the settings the fitter uses, and neither model has been compared with the device. The
unit run also checks one synthesized slice shifter against its behavioural model, which is the check
that exposed the select fault.
