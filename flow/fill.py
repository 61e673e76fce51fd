import time
import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
ACTIV_SIZE = 3.4
ACTIV_PITCH = 5.0
# Poly fill covers each Activ square with the 0.18 um end cap and keeps 1.1 um from cell contents.
POLY_CAP = 0.18
ACTIV_KEEP_OUT = 1.3

# Metal fill squares stand 0.42 um from drawn metal and from each other, on rasters that start
# at the die origin so that every square lies on the 5 nm grid. Larger squares go first, then
# 1 um squares in four passes shifted by half a pitch, because a single raster catches few of the
# narrow gaps between routes.
METAL_SPACE = 0.42
METAL_SHIFTS = ((0.0, 0.0), (0.71, 0.0), (0.0, 0.71), (0.71, 0.71))
# Metal2 loses the pad ring, whose cells draw little Metal2, so its open areas take 4.42 um
# squares (twice the pitch of the 2 um squares) to keep the global density above 35%. Metal5 is
# nearly empty over the SRAMs and takes 1 um squares only, to keep well under the 60% maximum.
METALS = {
    "Metal1": (8, (2.0, 1.0)),
    "Metal2": (10, (4.42, 2.0, 1.0)),
    "Metal3": (30, (2.0, 1.0)),
    "Metal4": (50, (2.0, 1.0)),
    "Metal5": (67, (1.0,)),
}
# A tile holds 71 pitches of the 4.42 um squares, 142 of the 2 um and 242 of the 1 um squares.
# Tile edges run through the middle of the gaps of the unshifted rasters, and every square keeps
# half the spacing from its tile edge, so squares of neighbouring tiles stay 0.42 um apart.
METAL_TILE = 343.64
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
MACRO_CELLS = ("RM_",)
TOP_METAL_NO_FILL = ((126, 23), (134, 23))

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
um = int(round(1.0 / layout.dbu))
inside = pya.Region(top.bbox().enlarged(-int(float(seal_ring) * um)))


def drawn(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))


# ACTIV AND POLY
# Front-end fill goes only outside every placed cell, whose outline covers its own Activ,
# GatPoly, contacts and wells. Vias and the seal ring hold no devices.
if step == "activ":
    keep = pya.Region()
    for inst in top.each_inst():
        if not inst.cell.name.upper().startswith(("VIA", "SEALRING")):
            keep.insert(inst.bbox())
    space = inside - keep.sized(int(ACTIV_KEEP_OUT * um))
    cell = layout.create_cell("lydney_mc_activ_fill")
    side = int(ACTIV_SIZE * um)
    cap = int(POLY_CAP * um)
    cell.shapes(layout.layer(*ACTIV_FILL)).insert(pya.Box(0, 0, side, side))
    cell.shapes(layout.layer(*GATPOLY_FILL)).insert(pya.Box(-cap, -cap, side + cap, side + cap))
    pitch = int(ACTIV_PITCH * um)
    top.fill_region(space, cell.cell_index(), pya.Box(-cap, -cap, pitch - cap, pitch - cap), pya.Point(0, 0))
    print(f"fill: {space.area() / um / um / 1e6:.3f} mm2 open to Activ and GatPoly fill")

# METAL
# The kit's metal fill keeps 1.5 to 2 um between squares and leaves logic regions under the
# 25% window density, so Metal1 to Metal5 are filled here with the rules' own spacing.
elif step == "metal":
    class Tiles(pya.TileOutputReceiver):
        def __init__(self):
            self.regions = []

        def put(self, ix, iy, tile, region, dbu, clip):
            self.regions.append((ix, iy, region.dup()))

    space = int(round(METAL_SPACE * um))
    columns = int(top.dbbox().right / METAL_TILE) + 1
    rows = int(top.dbbox().top / METAL_TILE) + 1
    blocked = drawn(*TRANS).sized(1 * um) + drawn(*NO_METAL_FILL)
    pads = pya.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(PAD_CELLS):
            pads.insert(inst.bbox())

    # The kit's TopMetal fill runs after this step and keeps out of nofill shapes only, so the
    # pads get TopMetal1 and TopMetal2 nofill.
    for nofill in TOP_METAL_NO_FILL:
        top.shapes(layout.layer(*nofill)).insert(pads)

    for name, (layer, sizes) in METALS.items():
        start = time.time()
        shapes = [index for index in (layout.find_layer(layer, datatype) for datatype in (0, 2, 22, 23, 24)) if index is not None]

        # Pads are kept free of fill on every metal, macros on the metals they draw. The SRAMs
        # draw Metal1 to Metal4 only, and Metal5 above them carries the grid and routes.
        keep_out = blocked + pads
        for inst in top.each_inst():
            if inst.cell.name.startswith(MACRO_CELLS) and any(not inst.cell.bbox(index).empty() for index in shapes):
                keep_out.insert(inst.bbox())

        processor = pya.TilingProcessor()
        processor.input("metal", pya.RecursiveShapeIterator(layout, top, shapes))
        processor.input("inside", inside)
        processor.input("keep_out", keep_out)
        processor.dbu = layout.dbu
        processor.tile_origin(-METAL_SPACE / 2, -METAL_SPACE / 2)
        processor.tile_size(METAL_TILE, METAL_TILE)
        processor.tiles(columns, rows)
        processor.tile_border(2 * METAL_SPACE, 2 * METAL_SPACE)
        processor.threads = 2
        tiles = Tiles()
        processor.output("free", tiles)
        processor.queue(f"_output(free, (_tile.sized(-{space // 2}) & inside) - metal.sized({space}) - keep_out)")
        processor.execute(f"{name} fill region")
        # The processor's threads hand in the tiles in no fixed order, and the fill cells follow
        # that order in the GDS, so the tiles are sorted first.
        tiles.regions = [region for ix, iy, region in sorted(tiles.regions, key=lambda tile: tile[:2])]
        open_area = sum(region.area() for region in tiles.regions)

        # FILL PASSES
        # Each pass hands on both the parts left beside its squares and the polygons that took
        # none, because fill_region returns those two separately.
        regions = tiles.regions
        for size in sizes:
            side = int(round(size * um))
            cell = layout.create_cell(f"lydney_mc_{name.lower()}_fill_{side}")
            cell.shapes(layout.layer(layer, 22)).insert(pya.Box(0, 0, side, side))
            for x, y in METAL_SHIFTS if size == min(sizes) else METAL_SHIFTS[:1]:
                left = []
                for region in regions:
                    beside = pya.Region()
                    untouched = pya.Region()
                    top.fill_region(region, cell.cell_index(), pya.Box(0, 0, side, side),
                                    pya.Vector(side + space, 0), pya.Vector(0, side + space),
                                    pya.Point(int(round(x * um)), int(round(y * um))),
                                    beside, pya.Vector(space, space), untouched, pya.Box())
                    left.append(beside + untouched)
                regions = left
        left_area = sum(region.area() for region in regions)
        print(f"fill: {name} {open_area / um / um / 1e6:.3f} mm2 open to fill, {left_area / um / um / 1e6:.3f} mm2 left beside the squares, {time.time() - start:.0f} s")

else:
    raise SystemExit(f"fill: no step named {step}")

layout.write(output_file)
