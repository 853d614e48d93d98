# Fill of a metal-only change

import struct
import sys
import time

import pya

started = time.time()


def fail(message):
    print(f"eco fill: FAIL {message}", flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        fail(f"missing setting -rd {name}=...")
    return value


# Read the settings given as klayout -b -r eco_fill.py -rd old_unfilled=GDS -rd old_filled=GDS
# -rd new_unfilled=GDS -rd top=CELL -rd output=GDS
old_unfilled_path = setting("old_unfilled")
old_filled_path = setting("old_filled")
new_unfilled_path = setting("new_unfilled")
top_name = setting("top")
output_path = setting("output")

# Layers that a metal-only change may draw: the metal stack and its vias, in every datatype
METAL_STACK = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
               66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}

# Layers that fill.py fills, in its order, with the spacing in um that its fill keeps from each
# datatype of the same layer (metal_exclusions and top_metal_exclusions there: drawing, pin and slit
# at the rule's spacing, the fill of other cells at the fill's own, no-fill marks at none). Activ
# fill keeps clear of base layers only, which may not change.
FILL_DATATYPE = 22


def spacings(rule, fill_space):
    return {0: rule, 2: rule, 24: rule, FILL_DATATYPE: fill_space, 23: 0.0}


FILL_LAYERS = [
    ("Activ", 1, {}),
    ("Metal1", 8, spacings(0.42, 0.6)),
    ("Metal2", 10, spacings(0.42, 0.6)),
    ("Metal3", 30, spacings(0.42, 0.6)),
    ("Metal4", 50, spacings(0.42, 0.6)),
    ("Metal5", 67, spacings(0.42, 0.6)),
    ("TopMetal1", 126, spacings(3.0, 3.05)),
    ("TopMetal2", 134, spacings(3.0, 3.05)),
]
FILL_NUMBERS = [number for _, number, _ in FILL_LAYERS]

# TM2.bR, as in fill.py: fill keeps 5 um from TopMetal2 wider than 5 um
WIDE_TOP_METAL2 = 5.0
WIDE_TOP_METAL2_SPACE = 5.0


# Read the three layouts, each with the design's cell as its only top cell
def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{path} has top cells {', '.join(tops) or 'none'}, not {top_name} alone")
    print(f"eco fill: read {path}, {layout.cells()} cells", flush=True)
    return layout


old = read(old_unfilled_path)
filled = read(old_filled_path)
new = read(new_unfilled_path)
if not (old.dbu == filled.dbu == new.dbu):
    fail(f"database units differ: {old.dbu}, {filled.dbu} and {new.dbu} um")
dbu = new.dbu


def units(um):
    return int(round(um / dbu))


# Create the fill layers in fill.py's order, so that the output keeps the filled file's layer order
for number in FILL_NUMBERS:
    new.layer(number, FILL_DATATYPE)


# Read the old fill in the order of its file
# klayout's reader keeps rectangles apart from other polygons, so a copy of the read shapes would be
# written in another order than fill.py wrote them. The top cell's fill elements are taken from the
# records instead, and checked against the read layout below.
ENDLIB, STRNAME, ENDSTR = 0x04, 0x06, 0x07
BOUNDARY, LAYER, DATATYPE, XY, ENDEL, PROPATTR = 0x08, 0x0D, 0x0E, 0x10, 0x11, 0x2B
ELEMENTS = (BOUNDARY, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D)
TYPES = (DATATYPE, 0x16, 0x2A, 0x2E)


def fill_in_file_order(path):
    with open(path, "rb") as stream:
        data = stream.read()
    fill = {number: [] for number in FILL_NUMBERS}
    in_top = False
    element = layer = datatype = None
    points = []
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            fail(f"{path}: record of {length} bytes at byte {position}")
        body = position + 4
        if record == ENDLIB:
            break
        if record == STRNAME:
            in_top = data[body:position + length].rstrip(b"\0").decode(errors="replace") == top_name
        elif record == ENDSTR:
            in_top = False
        elif in_top:
            if record in ELEMENTS:
                element, layer, datatype, points = record, None, None, []
            elif record == LAYER:
                layer = struct.unpack_from(">h", data, body)[0]
            elif record in TYPES:
                datatype = struct.unpack_from(">h", data, body)[0]
            elif record == XY:
                points.extend(struct.unpack_from(f">{(length - 4) // 4}i", data, body))
            elif record == PROPATTR and datatype == FILL_DATATYPE and layer in fill:
                fail(f"{path}: fill on layer {layer} in {top_name} carries properties")
            elif record == ENDEL:
                if datatype == FILL_DATATYPE and layer in fill:
                    if element != BOUNDARY:
                        fail(f"{path}: fill on layer {layer} in {top_name} is not a polygon")
                    corners = [pya.Point(points[index], points[index + 1]) for index in range(0, len(points) - 2, 2)]
                    fill[layer].append(pya.Polygon(corners))
                element = None
        position += length
    return fill


step_started = time.time()
old_fill = fill_in_file_order(old_filled_path)
filled_top = filled.cell(top_name)
for number in FILL_NUMBERS:
    index = filled.find_layer(number, FILL_DATATYPE)
    read_fill = pya.Region(filled_top.shapes(index)) if index is not None else pya.Region()
    listed = pya.Region(old_fill[number])
    if read_fill.count() != len(old_fill[number]) or not (read_fill ^ listed).is_empty():
        fail(f"{old_filled_path}: fill on layer {number} reads {read_fill.count()} shapes, its records "
             f"{len(old_fill[number])}")
print(f"eco fill: {sum(len(shapes) for shapes in old_fill.values())} fill shapes in {top_name} "
      f"({time.time() - step_started:.0f} s)", flush=True)


# Differences between two layouts, cell by cell
# Both layouts get every layer of the other, since layers present in one layout only are not
# compared shape by shape. Shapes and instances found only in the second layout are kept with the
# index of their cell there, as copies, since the comparison reuses the objects that it passes.
class Differences:
    def __init__(self, first, second):
        for layout, other in ((first, second), (second, first)):
            for info in [other.get_info(index) for index in other.layer_indexes()]:
                layout.layer(info.layer, info.datatype)
        self.added = {}
        self.removed = {}
        self.added_instances = []
        self.removed_instances = []
        self.cell = None
        self.info = None
        diff = pya.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(lambda info, first_index, second_index: setattr(self, "info", info))
        for kind in ("polygon", "box", "path", "edge", "text"):
            getattr(diff, f"on_{kind}_in_a_only")(lambda shape, _property: self.shape(self.removed, shape))
            getattr(diff, f"on_{kind}_in_b_only")(lambda shape, _property: self.shape(self.added, shape))
        diff.on_instance_in_a_only(lambda instance, _property: self.instance(self.removed_instances, instance))
        diff.on_instance_in_b_only(lambda instance, _property: self.instance(self.added_instances, instance))
        flags = pya.LayoutDiff.Verbose | pya.LayoutDiff.NoLayerNames | pya.LayoutDiff.NoProperties
        self.same = diff.compare(first, second, flags)

    def begin_cell(self, first_cell, second_cell):
        self.cell = (first_cell.cell_index(), second_cell.cell_index())

    def instance(self, table, instance):
        table.append((self.cell, instance.dup()))

    def shape(self, table, shape):
        key = (self.cell, self.info.layer, self.info.datatype)
        table.setdefault(key, []).append(shape.dup())


# Cells that draw only on the metal stack, such as vias
metal_only_cache = {}


def metal_only(layout, cell_index):
    key = (id(layout), cell_index)
    if key not in metal_only_cache:
        cell = layout.cell(cell_index)
        result = all(layout.get_info(index).layer in METAL_STACK or cell.shapes(index).is_empty()
                     for index in layout.layer_indexes())
        metal_only_cache[key] = result and all(metal_only(layout, child) for child in cell.each_child_cell())
    return metal_only_cache[key]


# Check that the old filled layout is the old unfilled one with fill in its top cell
step_started = time.time()
fill_check = Differences(old, filled)
extra = [f"{filled.cell(cell[1]).name} {number}/{datatype}" for (cell, number, datatype) in fill_check.added
         if not (filled.cell(cell[1]).name == top_name and datatype == FILL_DATATYPE and number in FILL_NUMBERS)]
extra += [f"{old.cell(cell[0]).name} {number}/{datatype}" for (cell, number, datatype) in fill_check.removed]
if extra or fill_check.added_instances or fill_check.removed_instances:
    fail(f"{old_filled_path} is not {old_unfilled_path} with fill in {top_name}: it differs in "
         f"{', '.join(sorted(set(extra))[:10]) or 'instances'}")
print(f"eco fill: old filled layout is the old unfilled one with fill ({time.time() - step_started:.0f} s)", flush=True)

# Compare the old and new unfilled layouts, and fail on any change outside the metal stack
step_started = time.time()
change = Differences(old, new)
base_changes = set()
for table, layout, side in ((change.removed, old, 0), (change.added, new, 1)):
    for cell, number, datatype in table:
        if number not in METAL_STACK:
            base_changes.add(f"{layout.cell(cell[side]).name} {number}/{datatype}")
for instances, layout, side, verb in ((change.removed_instances, old, 0, "removed from"),
                                      (change.added_instances, new, 1, "added to")):
    for cell, instance in instances:
        if not metal_only(layout, instance.cell_index):
            base_changes.add(f"{layout.cell(instance.cell_index).name} {verb} {layout.cell(cell[side]).name}")
if base_changes:
    fail(f"the new layout changes layers outside the metal stack: {', '.join(sorted(base_changes)[:10])}"
         f"{' and more' if len(base_changes) > 10 else ''}")
changed_numbers = set(number for _, number, _ in list(change.added) + list(change.removed))
for instances, layout in ((change.added_instances, new), (change.removed_instances, old)):
    for _, instance in instances:
        cell = layout.cell(instance.cell_index)
        changed_numbers.update(layout.get_info(index).layer for index in layout.layer_indexes()
                               if not cell.bbox_per_layer(index).empty())
if change.same:
    print(f"eco fill: old and new layouts agree ({time.time() - step_started:.0f} s)", flush=True)
else:
    layers = ", ".join(METAL_STACK[number] for number in sorted(changed_numbers))
    print(f"eco fill: old and new layouts differ on {layers} ({time.time() - step_started:.0f} s)", flush=True)


# Placements of a cell of the new layout in its top cell
placement_cache = {}


def placements(cell_index):
    if cell_index not in placement_cache:
        cell = new.cell(cell_index)
        if cell.name == top_name:
            found = [pya.ICplxTrans()]
        else:
            found = []
            for parent in cell.each_parent_inst():
                for above in placements(parent.parent_cell_index()):
                    for inside in parent.child_inst().cell_inst.each_cplx_trans():
                        found.append(above * inside)
        placement_cache[cell_index] = found
    return placement_cache[cell_index]


# New shapes in the top cell's coordinates, by layer and datatype
# Texts have no area, and removed shapes leave their gap unfilled.
new_shapes = {}


def add_new(number, datatype, region, transforms):
    if region.is_empty():
        return
    flat = new_shapes.setdefault((number, datatype), pya.Region())
    for transform in transforms:
        flat.insert(region.transformed(transform))


for (cell, number, datatype), shapes in change.added.items():
    region = pya.Region()
    for shape in shapes:
        if not isinstance(shape, (pya.Text, pya.Edge)):
            region.insert(shape)
    add_new(number, datatype, region, placements(cell[1]))
for cell, instance in change.added_instances:
    above = placements(cell[1])
    transforms = [outer * inner for outer in above for inner in instance.each_cplx_trans()]
    placed = new.cell(instance.cell_index)
    for index in new.layer_indexes():
        info = new.get_info(index)
        add_new(info.layer, info.datatype, pya.Region(placed.begin_shapes_rec(index)), transforms)
for (number, datatype), region in sorted(new_shapes.items()):
    print(f"eco fill: {METAL_STACK[number]} {number}/{datatype}: {region.count()} new "
          f"{'shape' if region.count() == 1 else 'shapes'}", flush=True)
removed_count = sum(len(shapes) for shapes in change.removed.values()) + len(change.removed_instances)
if removed_count:
    print(f"eco fill: {removed_count} old shapes or vias gone, and their gaps stay unfilled", flush=True)

# Fill area and density count of fill.py
# The area is the top cell's boundary (189/4), or its extent. Cells with fill of their own
# (partitions) count with their drawn and fill area, and their shapes are not searched.
DEVICE_LAYERS = [(1, 0), (5, 0), (31, 0)]
standard_cell_prefix = "sg13g2_"


def density_counter(layout):
    top = layout.cell(top_name)
    boundary_index = layout.find_layer(189, 4)
    outline = pya.Region(top.shapes(boundary_index)) if boundary_index is not None else pya.Region()
    die = outline.bbox() if not outline.is_empty() else top.bbox()
    drawn_cache = {}

    def draws(cell, number, datatypes):
        key = (cell.cell_index(), number, datatypes)
        if key not in drawn_cache:
            drawn_cache[key] = any(layout.find_layer(number, datatype) is not None
                                   and not cell.begin_shapes_rec(layout.find_layer(number, datatype)).at_end()
                                   for datatype in datatypes)
        return drawn_cache[key]

    macros = [instance for instance in top.each_inst()
              if any(draws(instance.cell, number, (datatype,)) for number, datatype in DEVICE_LAYERS)
              and not instance.cell.name.startswith(standard_cell_prefix)]
    filled_cells = sorted(set(instance.cell.cell_index() for instance in macros
                              if any(draws(instance.cell, number, (FILL_DATATYPE,)) for number in FILL_NUMBERS)))
    filled_macros = [instance.cell for instance in macros if instance.cell.cell_index() in filled_cells]
    inside_cache = {}

    def inside_area(cell, number):
        key = (cell.cell_index(), number)
        if key not in inside_cache:
            inside = pya.Region()
            for datatype in (0, FILL_DATATYPE):
                index = layout.find_layer(number, datatype)
                if index is not None:
                    inside += pya.Region(cell.begin_shapes_rec(index))
            inside.merge()
            inside_cache[key] = inside.area()
        return inside_cache[key]

    def drawn_area(number):
        drawn = pya.Region()
        for datatype in (0, FILL_DATATYPE):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            iterator = top.begin_shapes_rec(index)
            if filled_cells:
                iterator.unselect_cells(filled_cells)
            drawn += pya.Region(iterator)
        drawn.merge()
        return (drawn & pya.Region(die)).area() + sum(inside_area(cell, number) for cell in filled_macros)

    return die, drawn_area


die, new_drawn_area = density_counter(new)
old_drawn_area = density_counter(old)[1] if changed_numbers else None
die_area = die.area()
if die_area <= 0:
    fail(f"{top_name} has no area")
print(f"eco fill: die {die.to_dtype(dbu)}, {die_area * dbu * dbu:.0f} um2", flush=True)


# Fill shapes that break the spacing to new shapes of their layer
def exclusion(number, datatypes):
    excluded = pya.Region()
    for datatype, distance in datatypes.items():
        shapes = new_shapes.get((number, datatype))
        if shapes is not None:
            excluded += shapes.sized(units(distance)) if distance > 0 else shapes
    if number == 134 and (134, 0) in new_shapes:
        half = units(WIDE_TOP_METAL2 / 2)
        wide = new_shapes[(134, 0)].merged().sized(-half).sized(half)
        excluded += wide.sized(units(WIDE_TOP_METAL2_SPACE))
    return excluded


# Keep the old fill in its file order, less the shapes too close to new ones, and report each layer
top = new.cell(top_name)
summary = []
for name, number, datatypes in FILL_LAYERS:
    layer_started = time.time()
    shapes = old_fill[number]
    excluded = exclusion(number, datatypes)
    removed = set()
    if not excluded.is_empty() and shapes:
        candidates = pya.Region(shapes)
        candidates.merged_semantics = False
        removed = set(candidates.overlapping(excluded).each())
    kept = [shape for shape in shapes if shape not in removed]
    if len(kept) + len(removed) != len(shapes):
        fail(f"{name}: {len(removed)} shapes to remove do not match the old fill")
    new_before = new_drawn_area(number)
    old_before = old_drawn_area(number) if number in changed_numbers else new_before
    index = new.layer(number, FILL_DATATYPE)
    for shape in kept:
        top.shapes(index).insert(shape)
    kept_area = sum(shape.area() for shape in kept)
    fill_area = sum(shape.area() for shape in shapes)
    line = (f"eco fill: {name}: {len(kept)} kept, {len(removed)} removed, density "
            f"{100 * new_before / die_area:.2f}% -> {100 * (new_before + kept_area) / die_area:.2f}% "
            f"(old {100 * (old_before + fill_area) / die_area:.2f}%) ({time.time() - layer_started:.0f} s)")
    summary.append(line)
    print(line, flush=True)

print("eco fill: summary", flush=True)
for line in summary:
    print(line.replace("eco fill:", "eco fill:   ", 1), flush=True)

# Write the filled layout without a date, as fill.py does
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
new.write(output_path, options)
print(f"eco fill: wrote {output_path} in {time.time() - started:.0f} s", flush=True)
