# Floorplan of the whole design
# Keep the right side check and the output path beside the right pins, because the check's force reaches
# the serializer inputs within one word clock. The left side's force register goes midway between the left
# check and the serializers.
ctx.createRectangularRegion("right_edge", 104, 10, 126, 70)
ctx.createRectangularRegion("middle", 52, 10, 74, 85)
for name, cell in ctx.cells:
    if name.startswith("outputs.framer.left_force_word"):
        ctx.constrainCellToRegion(name, "middle")
    elif name.startswith(("right_check.", "outputs.framer.", "outputs.edge_monitor.")):
        ctx.constrainCellToRegion(name, "right_edge")
