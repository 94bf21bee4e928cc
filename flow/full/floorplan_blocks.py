# Engine and fitter blocks on top of the committed floorplan, kept for later tries
# Not part of the build or CI: with nextpnr-ecp5 0.11.1 and its heap placer neither this layout nor the
# three before it placed. Strict legalisation found no site for a cell of an engine in its block after
# 114 million attempts (whole-design place and route record, section Engine and fitter blocks). Run it
# in place of flow/full/floorplan.py with --pre-place to try another placer or nextpnr version; its
# first part is that floorplan.
ctx.createRectangularRegion("right_edge", 104, 10, 126, 70)
ctx.createRectangularRegion("middle", 52, 10, 74, 85)

# Keep each pattern engine and each fitter lane in a block of its own
# Left to the placer, single engines and lanes spread over the whole die, with nets inside one engine
# running up to 160 tiles (flow/full/long_nets.py). The engines take two bands of seven blocks in key
# order, the second band back from the right so that neighbours stay side by side, left of the columns
# that the right link receivers and the output path need, and the two fitter lanes share the rows
# below. No block overlaps another or the regions above, and the other units may use any of them.
# Only the flip-flops are held: a LUT packed with a flip-flop of the neighbouring engine, as the view
# shift's are, could otherwise meet two blocks at once, and the lanes' multipliers have no site in theirs.
ENGINES = 14
COLUMNS = 7
ENGINE_LEFT, ENGINE_RIGHT = 2, 103
BANDS = [(2, 35), (36, 69)]
width = (ENGINE_RIGHT - ENGINE_LEFT + 1) / COLUMNS
for engine in range(ENGINES):
    band = engine // COLUMNS
    column = engine % COLUMNS if band == 0 else COLUMNS - 1 - engine % COLUMNS
    left = int(round(ENGINE_LEFT + column * width))
    right = int(round(ENGINE_LEFT + (column + 1) * width)) - 1
    ctx.createRectangularRegion(f"engine_{engine}", left, BANDS[band][0], right, BANDS[band][1])
ctx.createRectangularRegion("fitter_lane_0", 2, 71, 63, 93)
ctx.createRectangularRegion("fitter_lane_1", 64, 71, 124, 93)


def index_after(name, prefix):
    return int(name[len(prefix):].split("]")[0])


for name, cell in ctx.cells:
    if name.startswith("outputs.framer.left_force_word"):
        ctx.constrainCellToRegion(name, "middle")
    elif name.startswith(("right_check.", "outputs.framer.", "outputs.edge_monitor.")):
        ctx.constrainCellToRegion(name, "right_edge")
    elif str(cell.type) != "TRELLIS_FF":
        continue
    elif name.startswith("engines.engines["):
        ctx.constrainCellToRegion(name, f"engine_{index_after(name, 'engines.engines[')}")
    elif name.startswith("fitters.lane["):
        ctx.constrainCellToRegion(name, f"fitter_lane_{index_after(name, 'fitters.lane[')}")
