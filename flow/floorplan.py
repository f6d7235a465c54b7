# Slice floorplan for nextpnr-ecp5, run with --pre-place

# The four slices sit side by side across the middle rows, slice 0 on the left. Each region
# spans the EBR rows at y 22, 46 and 70, which hold the slice's ownership blocks. The rest of
# the design is not constrained and may also use room inside the regions.
columns = [(2, 32), (33, 63), (64, 94), (95, 125)]
rows = (12, 84)

for slice_index, (left, right) in enumerate(columns):
    region = "slice%d" % slice_index
    ctx.createRectangularRegion(region, left, rows[0], right, rows[1])
    prefix = "translator.g_slice[%d]." % slice_index
    count = 0
    for name, cell in ctx.cells:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            count += 1
    print("floorplan: %d cells of slice %d in x %d to %d, y %d to %d" % (count, slice_index, left, right, rows[0], rows[1]))
    if count == 0:
        raise RuntimeError("floorplan: no cell of slice %d found under %s" % (slice_index, prefix))
