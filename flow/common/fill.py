# Metal and active fill

import sys
import time

import pya

started = time.time()


def fail(message):
    print(f"fill: FAIL {message}", flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing setting -rd {name}=...")
    return value


# Read the settings given as klayout -b -r fill.py -rd input=GDS -rd top=CELL -rd output=GDS
# (keepout=FILE, layers=NAME,NAME and parent_def=DEF with parent_tech=LYT are optional)
input_path = setting("input")
top_name = setting("top")
output_path = setting("output")
keepout_path = setting("keepout", "")
only_layers = setting("layers", "").split(",") if setting("layers", "") else []
parent_def = setting("parent_def", "")
parent_tech = setting("parent_tech", "")
if bool(parent_def) != bool(parent_tech):
    fail("parent_def and parent_tech go together")

# Drawn layer of each LEF routing layer, for the keep-out file
ROUTING_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                  "TopMetal1": 126, "TopMetal2": 134}

# Read the keep-out rectangles before the layout, so that a bad file fails at once
# Each line is "LAYER DISTANCE X1 Y1 X2 Y2" in um, LAYER a LEF routing layer. Fill keeps the larger
# of DISTANCE and the rule's spacing from the rectangle.
keepouts = {}
keepout_count = 0
if keepout_path:
    try:
        with open(keepout_path) as keepout_file:
            for number, line in enumerate(keepout_file, 1):
                fields = line.split("#")[0].split()
                if not fields:
                    continue
                if len(fields) != 6 or fields[0] not in ROUTING_LAYERS:
                    fail(f"{keepout_path}:{number}: cannot read '{line.strip()}'")
                keepouts.setdefault(ROUTING_LAYERS[fields[0]], []).append([float(field) for field in fields[1:]])
                keepout_count += 1
    except (OSError, ValueError) as error:
        fail(f"cannot read keep-out file {keepout_path}: {error}")
    print(f"fill: {keepout_count} keep-out rectangles from {keepout_path}", flush=True)

# Read the layout
layout = pya.Layout()
layout.read(input_path)
top = layout.cell(top_name)
if top is None:
    fail(f"{input_path} has no cell {top_name}")
dbu = layout.dbu


def units(um):
    return int(round(um / dbu))


print(f"fill: read {input_path}, top cell {top_name}, {top.child_instances()} instances", flush=True)

# Fill area
# The area is the cell's boundary (189/4, written from the DEF's die area), or its extent.
boundary_index = layout.find_layer(189, 4)
outline = pya.Region(top.shapes(boundary_index)) if boundary_index is not None else pya.Region()
die = outline.bbox() if not outline.is_empty() else top.bbox()
die_area = die.area() * dbu * dbu
print(f"fill: die {die.to_dtype(dbu)}, {die_area:.0f} um2", flush=True)

# Fill shapes of the kit
# Each layer is filled in passes from the largest shape to the smallest. A pass gives its shapes
# relative to the corner of its footprint, the footprint, the two step vectors of its lattice, and
# the space that it keeps from the fill of earlier passes and other lattice origins. Each pass
# starts the lattice afresh in every free polygon and repeats with new origins until nothing
# more fits (KLayout's fill_region_multi), so narrow gaps between wires get fill as well. A cut
# pass instead cuts what is left into pieces on a global grid.
#
# Activ is cut into pieces of at most 5 um (AFil.a), at least 1 um wide (AFil.a1) and 1 um apart
# (AFil.b), on a grid of 6 um. Cells cover all but about 5% of a partition, and that rest lies in
# strips a few um wide between the cells and the edge. The site of sg13g2_filler_ActGatP.lym
# (a 3.4 um Activ square in a 5 x 5 um lattice cell, crossed by a GatPoly bar) fills at most 46%
# of such a strip and left the partition at 34.9% against the 35% of AFil.g, where the pieces
# reach 35.7%. GatPoly gets no fill, because it stands at 23% against the 15% of GFil.g.
ACTIV_PASSES = [
    {"cut": (1, 22), "size": 5.0, "space": 1.0, "width": 1.0},
]


# Metal passes: the rule deck's fill rectangle (MFil_size_x, MFil_size_y, MFil_space and
# MFil_offset of sg13g2_tech_default.json), 5 x 2 um along the layer's routing direction, then
# the two squares of sg13g2_filler_Metal.lym, the large one two 1 um squares and the distance
# between them wide, and the 1 um square. The macro's distance is 1.5 um on Metal1 and Metal2
# and 2.0 um above. Metal2 and Metal3 take 0.6 um (MFil_b), which the macro also accepts, because
# their routes leave gaps too narrow for the default to reach 35%. What is left is cut into pieces
# as for Activ, at most 5 um (MFil.a2) and at least 1 um wide (M1Fil.a1), at the same distance.
def metal_passes(number, horizontal, distance):
    long_side, short_side, space, offset = 5.0, 2.0, 1.2, 3.1
    if horizontal:
        rectangle = {"footprint": (long_side, short_side), "row": (long_side + space, 0.0),
                     "column": (offset, short_side + space)}
    else:
        rectangle = {"footprint": (short_side, long_side), "row": (short_side + space, offset),
                     "column": (0.0, long_side + space)}
    width, height = rectangle["footprint"]
    rectangle.update({"shapes": [((number, 22), (0.0, 0.0, width, height))], "space": space})
    large = 2.0 + distance
    return [
        rectangle,
        {"shapes": [((number, 22), (0.0, 0.0, large, large))], "footprint": (large, large),
         "row": (large + distance, 0.0), "column": (0.0, large + distance), "space": distance},
        {"cut": (number, 22), "size": 5.0, "space": distance, "width": 1.0},
        {"shapes": [((number, 22), (0.0, 0.0, 1.0, 1.0))], "footprint": (1.0, 1.0),
         "row": (1.0 + distance, 0.0), "column": (0.0, 1.0 + distance), "space": distance},
    ]


# TopMetal sites of sg13g2_filler_TopMetal.lym: 5 x 10 um at 3.05 um, just over TM1Fil.b, because
# the macro found that exactly 3.0 um gives false spacing markers.
def top_metal_passes(number):
    return [{"shapes": [((number, 22), (0.0, 0.0, 5.0, 10.0))], "footprint": (5.0, 10.0),
             "row": (8.05, 0.0), "column": (0.0, 13.05), "space": 3.05}]


# Layers, their exclusions and passes
# An exclusion is (layer, datatype, distance): fill keeps that distance from the layer's shapes.
# A negative distance keeps fill that far from the layer's edges on both sides (PWell:block).
# Distances are the ActGatP macro's (AFil.c to Cont and GatPoly, AFil.c1 to Activ, AFil.e to
# TRANS, AFil.i to PWell:block), the Metal macro's (MFil.c 0.42 um, MFil.d 1 um to TRANS) and the
# TopMetal macro's (TM1Fil.c and TM2Fil.c 3 um, TM1Fil.d and TM2Fil.d 4.9 um to TRANS). Activ
# keeps out of NWell and nBuLay by AFil.d, as in the kit's rule deck, since no cell leaves room
# for fill inside its well.
ACTIV_EXCLUSIONS = [
    (6, 0, 1.1), (5, 0, 1.1), (1, 0, 0.42), (31, 0, 1.0), (32, 0, 1.0), (26, 0, 1.0),
    (46, 21, -1.5), (1, 22, 1.0), (1, 23, 0.0),
]


def metal_exclusions(number):
    return [(number, 0, 0.42), (number, 2, 0.42), (number, 22, 0.6), (number, 23, 0.0),
            (number, 24, 0.42), (26, 0, 1.0), (160, 0, 0.0)]


def top_metal_exclusions(number):
    return [(number, 0, 3.0), (number, 2, 3.0), (number, 22, 3.05), (number, 23, 0.0),
            (number, 24, 3.0), (26, 0, 4.9), (160, 0, 0.0)]


# Each layer: name, drawn layer, exclusions, passes, the margin to the cell's edge, so that a
# neighbor at the next level keeps the rule's spacing, and the least width and space of its fill
# (AFil.a1 and AFil.b, M1Fil.a1 and M1Fil.b, TM1Fil.a and TM1Fil.b)
LAYERS = [
    ("Activ", 1, ACTIV_EXCLUSIONS, ACTIV_PASSES, 1.1, "device", 1.0, 1.0),
    ("Metal1", 8, metal_exclusions(8), metal_passes(8, True, 1.5), 0.42, "metal", 1.0, 0.42),
    ("Metal2", 10, metal_exclusions(10), metal_passes(10, False, 0.6), 0.42, "metal", 1.0, 0.42),
    ("Metal3", 30, metal_exclusions(30), metal_passes(30, True, 0.6), 0.42, "metal", 1.0, 0.42),
    ("Metal4", 50, metal_exclusions(50), metal_passes(50, False, 2.0), 0.42, "metal", 1.0, 0.42),
    ("Metal5", 67, metal_exclusions(67), metal_passes(67, True, 2.0), 0.42, "metal", 1.0, 0.42),
    ("TopMetal1", 126, top_metal_exclusions(126), top_metal_passes(126), 3.0, "metal", 5.0, 3.0),
    ("TopMetal2", 134, top_metal_exclusions(134), top_metal_passes(134), 3.0, "metal", 5.0, 3.0),
]

unknown = [name for name in only_layers if name not in [layer[0] for layer in LAYERS]]
if unknown:
    fail(f"unknown layers {', '.join(unknown)}")

# TM2.bR: TopMetal2 wider than 5 um keeps 5 um from any TopMetal2 beside it. Fill keeps that from
# every wide line, although a 5 um square alone never runs 50 um beside one.
WIDE_TOP_METAL2 = 5.0
WIDE_TOP_METAL2_SPACE = 5.0

# Metal of the level above over this cell
# A block's fill is drawn before the level above holds it, so the block's own shapes cannot tell
# where the level above's wires and vias reach inside its outline, as they do at its pins. The
# level above's DEF is read here as the flow streams it (flow/flow.mk, stream_gds): the shapes of
# its own cell and of its via cells (VIA_*), without the cells that it places. What lies over each
# instance of this cell, in any orientation, is brought into this cell's coordinates, and the fill
# keeps each layer's rule spacing from it (MFil.c, TM1Fil.c, TM2Fil.c). All instances share this
# cell's fill, so it keeps clear of the union.
parent_metal = {}
if parent_def:
    technology = pya.Technology()
    technology.load(parent_tech)
    parent = pya.Layout()
    parent.read(parent_def, technology.load_layout_options)
    holders = [cell for cell in parent.top_cells()
               if any(instance.cell.name == top_name for instance in cell.each_inst())]
    if len(holders) != 1:
        fail(f"{parent_def} has {len(holders)} top cells that place {top_name}, not one")
    holder = holders[0]
    placed = [instance for instance in holder.each_inst() if instance.cell.name == top_name]
    if any(instance.is_regular_array() for instance in placed):
        fail(f"{parent_def} places {top_name} in an array")
    others = [cell.cell_index() for cell in parent.each_cell()
              if cell.cell_index() != holder.cell_index() and not cell.name.startswith("VIA_")]
    # The block's outline from its boundary, or its extent, with the widest rule spacing around it
    boundary = layout.find_layer(189, 4)
    outline_box = (pya.Region(top.shapes(boundary)).bbox() if boundary is not None
                   and not top.shapes(boundary).is_empty() else top.bbox()).to_dtype(dbu).enlarged(3.05, 3.05)
    scale = pya.ICplxTrans(parent.dbu / dbu)
    metal_numbers = [number for _, number, _, _, _, kind, *_ in LAYERS if kind == "metal"]
    for instance in placed:
        window = (instance.dcplx_trans * outline_box).to_itype(parent.dbu)
        inward = scale * instance.cplx_trans.inverted()
        for number in metal_numbers:
            for datatype in (0, 2):
                index = parent.find_layer(number, datatype)
                if index is None:
                    continue
                iterator = pya.RecursiveShapeIterator(parent, holder, index, window, False)
                iterator.unselect_cells(others)
                shapes = pya.Region(iterator).transformed(inward)
                parent_metal.setdefault(number, pya.Region())
                parent_metal[number] += shapes
    for number in parent_metal:
        parent_metal[number].merge()
    print(f"fill: {len(placed)} instances of {top_name} in {parent_def}; the level above's metal over them: "
          + ", ".join(f"{number}: {region.count()}" for number, region in sorted(parent_metal.items())), flush=True)

# Cells that the fill avoids
# No device layer goes over a cell. A child cell that draws a layer itself (a macro or a
# partition, whose GDS carries its own fill) gets no fill on that layer either; over standard
# cells metal fill keeps the rule's spacing to their shapes. Via cells draw no device layer.
DEVICE_LAYERS = [(1, 0), (5, 0), (31, 0)]
standard_cell_prefix = "sg13g2_"
drawn_cache = {}


def draws_layer(cell, number, datatypes=(0, 22)):
    key = (cell.cell_index(), number, datatypes)
    if key not in drawn_cache:
        drawn = False
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is not None and not cell.begin_shapes_rec(index).at_end():
                drawn = True
        drawn_cache[key] = drawn
    return drawn_cache[key]


def is_device_cell(cell):
    return any(draws_layer(cell, number, (datatype,)) for number, datatype in DEVICE_LAYERS)


macros = [instance for instance in top.each_inst()
          if is_device_cell(instance.cell) and not instance.cell.name.startswith(standard_cell_prefix)]
macro_outlines = {}
for instance in macros:
    for name, number, exclusions, passes, margin, kind, *_ in LAYERS:
        if kind == "metal" and draws_layer(instance.cell, number):
            macro_outlines.setdefault(number, pya.Region()).insert(instance.bbox())

# Cells that carry fill of their own (partitions) are not searched for shapes: their outline keeps
# fill away instead.
filled_cells = sorted(set(instance.cell.cell_index() for instance in macros
                          if any(draws_layer(instance.cell, number, (22,)) for _, number, *_ in LAYERS)))
print(f"fill: {len(macros)} macro instances: "
      + ", ".join(sorted(set(instance.cell.name for instance in macros))), flush=True)


# Outlines of the cells with devices
device_outlines = pya.Region()
for instance in top.each_inst():
    if is_device_cell(instance.cell):
        device_outlines.insert(instance.bbox())
device_outlines.merge()


# Shapes of a layer through the hierarchy, leaving out cells with fill of their own
# A search area limits the shapes to those near where fill can go.
def shapes_of(number, datatype, search=None):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    if search is None:
        iterator = top.begin_shapes_rec(index)
    else:
        iterator = pya.RecursiveShapeIterator(layout, top, index, search, False)
    if filled_cells:
        iterator.unselect_cells(filled_cells)
    return pya.Region(iterator)


# Keep-out region of one layer
def exclusion(exclusions, search):
    excluded = pya.Region()
    for number, datatype, distance in exclusions:
        shapes = shapes_of(number, datatype, search)
        if shapes.is_empty():
            continue
        if distance >= 0:
            excluded += shapes.sized(units(distance))
        else:
            shapes.merge()
            excluded += shapes.sized(units(-distance)) - shapes.sized(units(distance))
    return excluded


# Free area of one layer
def free_area(number, exclusions, margin, kind):
    area = pya.Region(die.enlarged(-units(margin), -units(margin)))
    rule_space = units(exclusions[0][2])
    if kind == "device":
        area -= device_outlines
        excluded = exclusion(exclusions, area.sized(units(2.0)))
    else:
        excluded = exclusion(exclusions, None)
        if number in macro_outlines:
            excluded += macro_outlines[number].sized(rule_space)
        if number == 134:
            wide = shapes_of(134, 0)
            wide.merge()
            half = units(WIDE_TOP_METAL2 / 2)
            excluded += wide.sized(-half).sized(half).sized(units(WIDE_TOP_METAL2_SPACE))
        if number in parent_metal:
            excluded += parent_metal[number].sized(rule_space)
        for distance, x1, y1, x2, y2 in keepouts.get(number, []):
            kept = max(units(distance), rule_space)
            excluded.insert(pya.Box(units(x1), units(y1), units(x2), units(y2)).enlarged(kept, kept))
    return area - excluded


# Drawn and fill area inside a cell with fill of its own, counted once for all its instances
filled_area_cache = {}


def filled_area(cell, number):
    key = (cell.cell_index(), number)
    if key not in filled_area_cache:
        inside = pya.Region()
        for layer_datatype in (0, 22):
            index = layout.find_layer(number, layer_datatype)
            if index is not None:
                inside += pya.Region(cell.begin_shapes_rec(index))
        inside.merge()
        filled_area_cache[key] = inside.area() * dbu * dbu
    return filled_area_cache[key]


# Pieces of a free area on a global grid of square cells, each cell the size less the space
def cut_pieces(free, size, space, width):
    pitch = units(size + space)
    gap = units(space)
    box = free.bbox()
    grid = pya.Region()
    first_x = (box.left // pitch) * pitch
    first_y = (box.bottom // pitch) * pitch
    for x in range(first_x, box.right + pitch, pitch):
        grid.insert(pya.Box(x - gap, box.bottom - pitch, x, box.top + pitch))
    for y in range(first_y, box.top + pitch, pitch):
        grid.insert(pya.Box(box.left - pitch, y - gap, box.right + pitch, y))
    half = units(width / 2)
    pieces = (free - grid).sized(-half).sized(half) & free

    # Drop the pieces that a notch, a neck or a sliver between two pieces leaves too narrow
    faults = pieces.space_check(units(space)).polygons(1) + pieces.width_check(units(width)).polygons(1)
    return pieces.not_interacting(faults)


def vector(pair):
    return pya.Vector(units(pair[0]), units(pair[1]))


# Fill each layer
summary = []
for name, number, exclusions, passes, margin, kind, least_width, least_space in LAYERS:
    if only_layers and name not in only_layers:
        continue
    layer_started = time.time()
    drawn = shapes_of(number, 0) + shapes_of(number, 22)
    drawn.merge()
    before = (drawn & pya.Region(die)).area() * dbu * dbu
    for instance in macros:
        if instance.cell.cell_index() in filled_cells:
            before += filled_area(instance.cell, number)
    free = free_area(number, exclusions, margin, kind)
    free.merge()
    free_um2 = free.area() * dbu * dbu
    scratch = layout.create_cell("FILL_SCRATCH")
    sites = []
    for step, fill in enumerate(passes):
        if "cut" in fill:
            pieces = cut_pieces(free, fill["size"], fill["space"], fill["width"])
            scratch.shapes(layout.layer(*fill["cut"])).insert(pieces)
            free -= pieces.sized(units(fill["space"]))
            continue
        site = layout.create_cell(f"FILL_SITE_{number}_{step}")
        sites.append(site.cell_index())
        for (shape_number, shape_datatype), (x1, y1, x2, y2) in fill["shapes"]:
            site.shapes(layout.layer(shape_number, shape_datatype)).insert(
                pya.Box(units(x1), units(y1), units(x2), units(y2)))
        width, height = fill["footprint"]
        remaining = pya.Region()
        scratch.fill_region_multi(free, site.cell_index(), pya.Box(0, 0, units(width), units(height)),
                                  vector(fill["row"]), vector(fill["column"]),
                                  vector((fill["space"], fill["space"])), remaining)
        free = remaining
    scratch.flatten(True)

    # Drop any shape with a hole, or that a narrow neck or another shape too close leaves below the
    # fill's rules
    index = layout.layer(number, 22)
    placed = pya.Region(scratch.shapes(index))
    faults = placed.space_check(units(least_space)).polygons(1) + placed.width_check(units(least_width)).polygons(1)
    dropped = placed.interacting(faults) + placed.with_holes(1, None)
    placed = placed.not_interacting(faults).with_holes(0, 0)

    # Report the layer and add its fill to the top cell
    added = placed.area() * dbu * dbu
    line = (f"fill: {name}: {placed.count()} shapes, {added:.0f} um2 in {free_um2:.0f} um2 free, "
            f"{dropped.count()} dropped, density {100 * before / die_area:.2f}% -> "
            f"{100 * (before + added) / die_area:.2f}% ({time.time() - layer_started:.0f} s)")
    summary.append(line)
    print(line, flush=True)
    top.shapes(index).insert(placed)
    layout.delete_cell(scratch.cell_index())

    # Delete the sites that flattening left, such as one that no place took, so that the design's
    # cell stays the only top cell
    for site_index in sites:
        if layout.is_valid_cell_index(site_index):
            layout.delete_cell(site_index)

if [cell.name for cell in layout.top_cells()] != [top_name]:
    fail(f"top cells {', '.join(cell.name for cell in layout.top_cells())}, not {top_name} alone")
print("fill: summary", flush=True)
for line in summary:
    print(line.replace("fill:", "fill:   ", 1), flush=True)

# Write the filled layout without a date, so that the same input gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output_path, options)
print(f"fill: wrote {output_path} in {time.time() - started:.0f} s", flush=True)
