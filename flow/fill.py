import time
import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
ACTIV_SIZE = 3.4
ACTIV_PITCH = 5.0
# Poly fill covers each Activ square with the 0.18 um end cap and keeps 1.1 um from cell contents.
POLY_CAP = 0.18
ACTIV_KEEP_OUT = 1.3

# Metal fill squares of 2 um, then 1 um in what they leave, sit in the middle of their tiles, so
# neighbours stand 0.84 um apart and a square keeps 0.42 um from drawn metal of its layer. The tiles start at the die origin, because
# a free origin put some squares off the 5 nm grid.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_TILES = ((2.0, 2.84), (1.0, 1.84))
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
um = int(round(1.0 / layout.dbu))
inside = pya.Region(top.bbox().enlarged(-int(float(seal_ring) * um)))


def drawn(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))


def square_cell(name, layer, size, pitch):
    cell = layout.create_cell(name)
    inset = int(round((pitch - size) / 2 * um))
    side = int(round(size * um))
    cell.shapes(layout.layer(layer, 22)).insert(pya.Box(inset, inset, inset + side, inset + side))
    return cell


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
    blocked = drawn(*TRANS).sized(1 * um) + drawn(*NO_METAL_FILL)
    for name, layer in METALS.items():
        start = time.time()
        metal = drawn(layer, 0) + drawn(layer, 2) + drawn(layer, 22) + drawn(layer, 23) + drawn(layer, 24)
        free = inside - metal - blocked
        open_area = free.area()
        for size, pitch in METAL_TILES:
            cell = square_cell(f"lydney_mc_{name.lower()}_fill_{size:.0f}", layer, size, pitch)
            tile = int(round(pitch * um))
            left = pya.Region()
            top.fill_region(free, cell.cell_index(), pya.Box(0, 0, tile, tile), pya.Point(0, 0), left, pya.Vector(0, 0), None)
            free = left
        print(f"fill: {name} {open_area / um / um / 1e6:.3f} mm2 open to fill, {time.time() - start:.0f} s")

else:
    raise SystemExit(f"fill: no step named {step}")

layout.write(output_file)
