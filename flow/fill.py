import os
import time

import pya

level = os.environ["LEVEL"]
build = os.path.abspath(os.environ["BUILD_DIR"])
final = os.path.join(build, level, "final")
path = os.path.join(final, level + ".gds")
started = time.time()

layout = pya.Layout()
layout.read(path)
top = layout.cell(level)
if top is None:
    raise RuntimeError(f"{path} holds no {level}")
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def settings(*names):
    # Values of the flow's settings file (lines "set NAME VALUE"); a missing name stops the fill.
    values = {}
    with open(os.environ["FLOW_SETTINGS"]) as file:
        for line in file:
            words = line.split()
            if len(words) >= 3 and words[0] == "set" and words[1] in names:
                values[words[1]] = float(words[2])
    missing = [name for name in names if name not in values]
    if missing:
        raise RuntimeError(f"settings file lacks {', '.join(missing)}")
    return [values[name] for name in names]


# FILL RULES
# Fill takes the free area of each layer, cut into pieces by a grid of lines anchored at the die's origin, so that
# a rebuild gives the same shapes. The pitch less the cut is the largest piece, inside the filler width limit,
# and the cut is above the filler spacing rule. Pieces narrower than the minimum filler width are dropped. Open
# areas, where a square of OPEN_WIDTH fits, take a wider cut, so that an empty stretch of the spine does not
# push an 800 um window over the local maximum density. Metal2 and Metal3 need the kit's minimum space to drawn
# shapes to reach their density. The other layers have room to spare, so their fill keeps further away, and
# Metal1 fill stays clear of the cells' own wiring.
# name, GDS layer, horizontal routing, pitch, cut, cut in open areas, minimum width, minimum space, space to drawn
# shapes, space to the outline
FILL_DATATYPE = 22
GRID = 0.005
OPEN_WIDTH = 10.0
LAYERS = [
    ("Activ", 1, True, 5.0, 0.6, 1.6, 1.0, 0.42, 1.2, 1.2),
    ("Metal1", 8, True, 5.4, 0.42, 1.4, 1.0, 0.42, 1.0, 1.0),
    ("Metal2", 10, False, 5.4, 0.42, 1.4, 1.0, 0.42, 0.42, 1.0),
    ("Metal3", 30, True, 5.4, 0.42, 1.4, 1.0, 0.42, 0.42, 1.0),
    ("Metal4", 50, False, 5.2, 1.2, 1.4, 1.0, 0.42, 1.0, 1.0),
    ("Metal5", 67, True, 5.2, 1.2, 1.4, 1.0, 0.42, 1.0, 1.0),
    ("TopMetal1", 126, False, 10.0, 3.0, 3.0, 5.0, 3.0, 4.0, 2.0),
    ("TopMetal2", 134, True, 10.0, 3.0, 3.0, 5.0, 3.0, 4.0, 2.0),
]

# TopMetal2 in the partition: bands between the lines on which the top's straps may lie, as flow/common.tcl
# (partition_fill_bands) finds them for the top's routing obstructions. Each band is cut into rows at most the kit's
# largest filler width tall and at least its smallest, and each row into pieces of the largest width.
TM2_FILL_WIDTH = (5.0, 10.0)
TM2_FILL_SPACE = 3.0
STRAP_PITCH, STRAP_WIDTH, STRAP_PHASE, STRAP_FILL_SPACE, PARTITION_FILL_EDGE = settings(
    "strap_pitch", "top_strap_width", "top_strap_phase", "top_strap_fill_space", "partition_fill_edge")


def partition_fill_bands(width, height):
    # In nm, as integers, as the Tcl does.
    step = int(round(STRAP_PITCH * 1000)) // 2
    phase = int(round(STRAP_PHASE * 1000))
    clear = int(round(STRAP_WIDTH * 1000)) // 2 + int(round(STRAP_FILL_SPACE * 1000))
    edge = int(round(PARTITION_FILL_EDGE * 1000))
    bands = []
    centre = phase - step * (phase // step + 1)
    while centre < height:
        low = max(centre + clear, edge)
        high = min(centre + step - clear, height - edge)
        if high - low >= 5000:
            bands.append((edge, low, width - edge, high))
        centre += step
    return bands


def partition_tm2_fill(frame):
    if dbu != 0.001:
        raise RuntimeError(f"the partition's TopMetal2 fill takes a 1 nm database unit, not {dbu}")
    grid = units(GRID)
    least, most = (units(value) for value in TM2_FILL_WIDTH)
    space = units(TM2_FILL_SPACE)
    fill = pya.Region()
    for x1, y1, x2, y2 in partition_fill_bands(frame.width(), frame.height()):
        tall = y2 - y1
        rows = -(-(tall + space) // (most + space))
        if rows > (tall + space) // (least + space):
            rows -= 1
        row = min(most, (tall - space * (rows - 1)) // rows // grid * grid)
        if row < least:
            raise RuntimeError(f"TopMetal2 band {y1}..{y2} nm holds no row")
        for index in range(rows):
            bottom = frame.bottom + y1 + index * (row + space)
            left = frame.left + x1
            while left + most <= frame.left + x2:
                fill.insert(pya.Box(left, bottom, left + most, bottom + row))
                left += most + space
    return fill


# Layers that the kit's memories draw: fill goes over a memory only above them.
MEMORY_LAYERS = {1, 8, 10, 30, 50}

# OUTLINE AND KEEP-OUTS
# The die is the outline on 189/4 in the top cell. Activ fill stays off every cell, fill cells included, so that
# no device layer lies over a cell. Memories keep out their own layers, and the partitions at the top every layer
# that the partition owns, TopMetal2 included since the partition fills it between the top's straps. The
# partition's fill keeps its own distance from its edge.
outline = pya.Region(top.shapes(layout.layer(189, 4)))
if outline.is_empty():
    raise RuntimeError("no die outline on 189/4 in the top cell")

cells = pya.Region()
memories = pya.Region()
partitions = pya.Region()
blocks = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    box = instance.bbox()
    cells.insert(box)
    if name.startswith("RM_IHPSG13_"):
        memories.insert(box)
    elif name == "sfs_corr":
        partitions.insert(box)
    else:
        continue
    if name not in blocks:
        blocks.append(name)
cells.merge()
memories.merge()
partitions.merge()
print(f"{level}: {memories.count()} memories, {partitions.count()} partitions")


def drawn(number):
    # Every datatype of the layer but fill and text, flattened. Memories and partitions are not entered, because
    # their keep-outs cover them.
    region = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype in (FILL_DATATYPE, 25):
            continue
        shapes = top.begin_shapes_rec(index)
        for name in blocks:
            shapes.unselect_cells(name)
        region.insert(shapes)
    region.merge()
    return region


def keep_out(number):
    region = pya.Region()
    if number == 1:
        region += cells
    if number in MEMORY_LAYERS:
        region += memories
    region += partitions
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype == 23:
            region.insert(top.begin_shapes_rec(index))
    return region


def cut_lines(frame, pitch, cut, vertical):
    lines = pya.Region()
    step = units(pitch)
    width = units(cut)
    low, high = (frame.left, frame.right) if vertical else (frame.bottom, frame.top)
    for position in range((low // step) * step, high + step, step):
        if vertical:
            lines.insert(pya.Box(position - width // 2, frame.bottom, position + width - width // 2, frame.top))
        else:
            lines.insert(pya.Box(frame.left, position - width // 2, frame.right, position + width - width // 2))
    return lines


def rule_errors(region, width, spacing):
    grid = units(GRID)
    boxes = pya.Region()
    for pair in list(region.space_check(units(spacing)).each()) + list(region.width_check(units(width)).each()):
        box = pair.bbox()
        boxes.insert(pya.Box(box.left // grid * grid, box.bottom // grid * grid,
                             -(-box.right // grid) * grid, -(-box.top // grid) * grid))
    return boxes


def pieces(area, pitch, cut, width, spacing, horizontal):
    # Free area on a layer routed horizontally comes mostly as long horizontal channels. It is cut across them
    # first, and only the pieces that are still too tall are cut along them, since a cut along a channel narrower
    # than two minimum widths would lose it whole.
    largest = units(pitch - cut)
    region = area - cut_lines(area.bbox(), pitch, cut, horizontal)
    if horizontal:
        tall = region.with_bbox_height(largest + 1, None, False)
    else:
        tall = region.with_bbox_width(largest + 1, None, False)
    region = region - tall + (tall - cut_lines(area.bbox(), pitch, cut, not horizontal))
    half = units(width) // 2
    region = region.sized(-half).sized(half)

    # Where free area runs round a corner between two drawn shapes, dropping the narrow neck can leave its two
    # sides closer than the spacing rule, or touching at a corner. A box on the manufacturing grid round each such
    # place is cut back by the spacing and the pieces cleaned again, and a piece that still breaks a rule is
    # dropped whole.
    for attempt in range(3):
        errors = rule_errors(region, width, spacing)
        if errors.is_empty():
            break
        region = (region - errors.sized(units(spacing))).sized(-half).sized(half)
    dropped = region.interacting(rule_errors(region, width, spacing))
    return region - dropped, dropped.count()


# NET KEEP-OUT
# The finish stage lists the clock nets and the nets of the slowest paths. On the layers whose fill would sit
# closer than fill_keepout_space to drawn shapes, their wires keep the fill at that space. Each routed shape of
# the stream carries its net's name (property 1, as the DEF reader writes it), so the wires are taken from the
# stream itself. A list older than the DEF belongs to another layout and stops the fill.
KEEPOUT_SPACE, = settings("fill_keepout_space")
NET_PROPERTY = 1
nets_path = os.path.join(final, level + "_fill_nets.txt")
definition = os.path.join(final, level + ".def")
if not os.path.exists(nets_path):
    raise RuntimeError(f"no list of keep-out nets: {nets_path}")
if os.path.getmtime(nets_path) < os.path.getmtime(definition):
    raise RuntimeError(f"{nets_path} is older than {definition}")
with open(nets_path) as file:
    listed = dict(line.split() for line in file if line.strip())
clock_count = sum(1 for reason in listed.values() if reason == "clock")
if clock_count == 0:
    raise RuntimeError(f"{nets_path} lists no clock net")

routed = set()
net_wires = {}
for name, number, horizontal, pitch, cut, open_cut, width, spacing, space, edge in LAYERS:
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    wires = pya.Region()
    for shape in top.shapes(index).each():
        net = shape.property(NET_PROPERTY)
        if net in listed:
            routed.add(net)
            if space < KEEPOUT_SPACE:
                wires.insert(shape.polygon)
    if space < KEEPOUT_SPACE:
        wires.merge()
        net_wires[number] = wires
        print(f"{name} keep-out: {wires.count()} wire shapes of the listed nets")
unrouted = sorted(set(listed) - routed)
print(f"keep-out nets: {len(listed)} listed ({clock_count} clock), {len(unrouted)} without a routed shape")
# A net may have no wire (a leaf of the top's tree without a load). More than 1% without a wire means that the
# names do not match the stream.
if len(unrouted) * 100 > len(listed):
    raise RuntimeError(f"{len(unrouted)} of {len(listed)} listed nets have no routed shape in the stream, first "
                       f"{' '.join(unrouted[:5])}")

# FILL
fill_layers = {}
for name, number, horizontal, pitch, cut, open_cut, width, spacing, space, edge in LAYERS:
    layer_start = time.time()
    if number == 134 and level != "sfs_top":
        fill = partition_tm2_fill(outline.bbox())
        if not drawn(number).is_empty():
            raise RuntimeError("the partition draws TopMetal2 of its own")
        fill_layers[number] = fill
        share = 100.0 * fill.area() / outline.area()
        print(f"{name}: {fill.count()} pieces between the top's strap lines, {share:.2f}% of the die, "
              f"{time.time() - layer_start:.1f} s")
        continue
    area = outline.sized(-units(edge))
    area -= keep_out(number).sized(units(max(space, edge)))
    area -= drawn(number).sized(units(space))
    if number in net_wires:
        area -= net_wires[number].sized(units(KEEPOUT_SPACE))
    opening = units(OPEN_WIDTH) // 2
    open_area = area.sized(-opening).sized(opening)
    channels = area - open_area.sized(units(spacing))
    open_fill, open_dropped = pieces(open_area, pitch, open_cut, width, spacing, horizontal)
    channel_fill, channel_dropped = pieces(channels, pitch, cut, width, spacing, horizontal)
    fill = open_fill + channel_fill
    fill_layers[number] = fill
    share = 100.0 * fill.area() / outline.area()
    dropped = open_dropped + channel_dropped
    print(f"{name}: {fill.count()} pieces, {share:.2f}% of the die, {dropped} dropped, {time.time() - layer_start:.1f} s")

# PARTITION FILL AGAINST THE TOP'S TOPMETAL2
# At the top, the partitions' TopMetal2 fill, placed with each copy, must keep the kit's fill spacing from every
# TopMetal2 shape of the top: the straps, which lie on the lines that the fill leaves free, and the wires, which
# keep out of the fill's bands by routing obstructions (flow/backend_top.tcl).
if level == "sfs_top":
    index = layout.find_layer(134, FILL_DATATYPE)
    parts_fill = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
    top_metal2 = drawn(134)
    if parts_fill.is_empty() or top_metal2.is_empty():
        raise RuntimeError("the partitions' TopMetal2 fill or the top's TopMetal2 is missing")
    close = top_metal2.separation_check(parts_fill, units(TM2_FILL_SPACE))
    overlap = top_metal2 & parts_fill
    if not close.is_empty() or not overlap.is_empty():
        raise RuntimeError(f"the partitions' TopMetal2 fill is within {TM2_FILL_SPACE} um of the top's TopMetal2 "
                           f"at {close.count() + overlap.count()} places, first at "
                           f"{(close.bbox() + overlap.bbox())}")
    print(f"partitions' TopMetal2 fill: {parts_fill.count()} pieces, at least {TM2_FILL_SPACE} um from the top's "
          f"TopMetal2")

# WRITE
# The shapes go into the top cell itself, as the sign-off decks allow, and the GDS is replaced only once it is
# complete.
for number, fill in fill_layers.items():
    top.shapes(layout.layer(number, FILL_DATATYPE)).insert(fill)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
temporary = path + ".tmp"
layout.write(temporary, options)
os.replace(temporary, path)
print(f"filled {level}.gds in {time.time() - started:.0f} s")
