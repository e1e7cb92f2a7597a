import pya

# Device fill for the density rules, drawn as plain shapes in the top cell wherever no cell stands: the
# pad ring, the core ring and the macro halos. The kit's own Activ and GatPoly fill flattens every cell
# and does not finish in half an hour on this die. Each tile holds one Activ square and one GatPoly bar
# 1.3 um apart, which keeps the fill rules' spacings (AFil.c, GFil.d) inside and between tiles.

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


seal_band = 75.0
cell_margin = 2.0
tile_width = 10.0
tile_height = 5.0

die = top.bbox()
area = pya.Region(die.enlarged(-um(seal_band), -um(seal_band)))
cells = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
cells.merge()
area -= cells.sized(um(cell_margin))
area.merge()

# adjacent tiles stay separate polygons
tiles = pya.Region()
tiles.merged_semantics = False
x = die.left
while x + um(tile_width) <= die.right:
    y = die.bottom
    while y + um(tile_height) <= die.top:
        tiles.insert(pya.Box(x, y, x + um(tile_width), y + um(tile_height)))
        y += um(tile_height)
    x += um(tile_width)
tiles = tiles.inside(area)

activ_fill = layout.layer(1, 22)
poly_fill = layout.layer(5, 22)
count = 0
for tile in tiles.each():
    corner = tile.bbox().p1
    top.shapes(activ_fill).insert(pya.Box(corner.x + um(0.8), corner.y + um(0.8), corner.x + um(4.2), corner.y + um(4.2)))
    top.shapes(poly_fill).insert(pya.Box(corner.x + um(5.5), corner.y + um(1.8), corner.x + um(9.5), corner.y + um(3.2)))
    count += 1

die_area = die.width() * die.height() * layout.dbu * layout.dbu
print("device fill tiles %d, Activ %.0f um2, GatPoly %.0f um2, die %.0f um2" % (
    count, count * 3.4 * 3.4, count * 4.0 * 1.4, die_area))
layout.write(output)
