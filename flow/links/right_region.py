# Right side check and serializer inputs beside the right pins
# The names cover the placed link path (right_check, trigger) and the whole design
# (right_check, outputs.framer).
ctx.createRectangularRegion("right_edge", 104, 10, 126, 70)
for name, cell in ctx.cells:
    if name.startswith(("right_check.", "trigger[", "outputs.framer.")):
        ctx.constrainCellToRegion(name, "right_edge")
