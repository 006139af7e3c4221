#!/usr/bin/env python3
"""Layout pictures of moonfish_lsr: placed cells by unit, signal wiring by layer, and the cells of an ECO."""

import argparse
import os
import re
import sys
from collections import Counter, deque

import numpy

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BAND_LAYER = "M7"

# Nets with more pins than this (resets, enables, test_mode) tie units
# together, so the walk that assigns synthesized cells to units skips them.
WALK_FANOUT = 24

# Kinds of added cell, told apart by the names that the netlist ECO stage
# gives them, else flops by their master
ADDED_KINDS = ["flop", "gate", "tap", "clock", "read", "other"]
ADDED_PREFIXES = [("gate", "slice_crc_gate_"), ("tap", "slice_crc_tap_"),
                  ("clock", "slice_crc_clock_"), ("read", "slice_crc_read_")]


def fail(text):
    print(f"layout_picture: ERROR {text}")
    sys.exit(2)


def box_of(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


def added_kind(inst):
    name = inst.getName()
    for kind, prefix in ADDED_PREFIXES:
        if name.startswith(prefix):
            return kind
    return "flop" if inst.getMaster().isSequential() else "other"


def read_database(odb, path):
    # read_db aborts the whole process on a missing file instead of raising,
    # so the path is checked first.
    if not os.path.isfile(path):
        fail(f"cannot load {path}: no such file")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"cannot load {path}: {error}")
    if database.getChip() is None:
        fail(f"{path} holds no design")
    return database


def extract(arguments):
    import odb

    # Cell names of the start database
    start_names = set()
    if arguments.start:
        start = read_database(odb, arguments.start)
        start_names = {inst.getName() for inst in start.getChip().getBlock().getInsts()}
        odb.dbDatabase.destroy(start)

    database = read_database(odb, arguments.database)
    block = database.getChip().getBlock()

    # Standard cells, macros and their units
    cells = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        if master.isBlock():
            macros.append((inst.getName(), box_of(inst.getBBox())))
        elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            cells.append(inst)

    # Registers keep their hierarchical names through synthesis, but the
    # logic between them is renamed _<n>_. Such a cell takes the unit of its
    # output net when that net kept a hierarchical name, otherwise that of
    # the nearest cell with a unit across signal nets. Cells added by the
    # physical flow (clock tree, repair, port buffers) stay without a unit.
    unit_pattern = re.compile(r"(u_[A-Za-z0-9_]+)\.")
    synthesized = re.compile(r"_\d+_$")
    unit_of = {}
    walk = deque()
    for inst in cells:
        name = inst.getName()
        match = unit_pattern.match(name)
        if match is None and synthesized.match(name):
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    match = unit_pattern.match(iterm.getNet().getName())
                    if match:
                        break
        if match:
            unit_of[name] = match.group(1)
            walk.append(inst)

    while walk:
        inst = walk.popleft()
        unit = unit_of.get(inst.getName())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > WALK_FANOUT:
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                name = neighbour.getName()
                if name in unit_of or neighbour.getMaster().isBlock():
                    continue
                unit_of[name] = unit
                walk.append(neighbour)

    units = sorted(set(unit_of.values()))
    unit_index = {unit: index for index, unit in enumerate(units)}
    cell_units = []
    for inst in cells:
        name = inst.getName()
        shown = unit_pattern.match(name) or synthesized.match(name)
        cell_units.append(unit_index[unit_of[name]] if shown and name in unit_of else -1)

    # Cells added since the start database. Fill, decap and well taps are
    # not in the cell list, so new ones of those are not counted.
    cell_added = [-1] * len(cells)
    if arguments.start:
        cell_added = [-1 if inst.getName() in start_names else ADDED_KINDS.index(added_kind(inst))
                      for inst in cells]

    # M7 bands
    bands = [box_of(obstruction.getBBox()) for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer().getName() == BAND_LAYER]

    # Signal port pins
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                pins.append(box_of(pin_box))

    # Signal wire segments by layer
    wires = {layer: [] for layer in SIGNAL_LAYERS}
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        walker = odb.dbWirePathItr()
        walker.begin(net.getWire())
        while walker.getNextPath(path):
            while walker.getNextShape(piece):
                layer = piece.layer.getName()
                if not piece.shape.isVia() and layer in wires:
                    wires[layer].append(box_of(piece.shape.getBox()))

    arrays = {f"wires_{layer}": numpy.array(wires[layer], dtype=numpy.int64).reshape(-1, 4)
              for layer in SIGNAL_LAYERS}
    tech = database.getTech()
    numpy.savez_compressed(
        arguments.dump,
        source=arguments.database,
        units_per_micron=block.getDbUnitsPerMicron(),
        pitches=[tech.findLayer(layer).getPitch() for layer in SIGNAL_LAYERS],
        die=box_of(block.getDieArea()),
        cell_boxes=numpy.array([box_of(inst.getBBox()) for inst in cells], dtype=numpy.int64).reshape(-1, 4),
        cell_units=numpy.array(cell_units, dtype=numpy.int64),
        units=numpy.array(units, dtype=str),
        start=arguments.start or "",
        cell_added=numpy.array(cell_added, dtype=numpy.int64),
        added_kinds=numpy.array(ADDED_KINDS, dtype=str),
        macro_names=numpy.array([name for name, _ in macros], dtype=str),
        macro_boxes=numpy.array([box for _, box in macros], dtype=numpy.int64).reshape(-1, 4),
        bands=numpy.array(bands, dtype=numpy.int64).reshape(-1, 4),
        pins=numpy.array(pins, dtype=numpy.int64).reshape(-1, 4),
        **arrays)

    counts = Counter(cell_units)
    print(f"layout_picture: {len(cells)} cells, {len(macros)} macros, {len(bands)} bands, "
          f"{sum(len(segments) for segments in wires.values())} wire segments")
    for index, unit in enumerate(units):
        print(f"layout_picture: unit {unit} {counts[index]} cells")
    print(f"layout_picture: no unit {counts[-1]} cells")
    if arguments.start:
        added = Counter(cell_added)
        print(f"layout_picture: {len(cells) - added[-1]} cells added since {arguments.start}: "
              + ", ".join(f"{added[index]} {kind}" for index, kind in enumerate(ADDED_KINDS)))


# Drawing, with KLayout's Python module

WIDTH = 720
OVERSAMPLING = 3
MARGIN = 3.0
TEXT_HEIGHT = 16
CHARACTER_WIDTH = 7.5
LEGEND_ROWS = 6

# Units in legend order, the data path first
UNIT_COLOURS = {
    "u_fetch": 0x1f77b4,
    "u_lanes": 0x2ca02c,
    "u_writer": 0xd62728,
    "u_lane0": 0xff7f0e,
    "u_lane1": 0xd4a017,
    "u_transform_regs": 0x9467bd,
    "u_slice_ctrl": 0x8c564b,
    "u_perf": 0x17becf,
    "u_ring_node": 0xe377c2,
    "u_setup_cdc": 0x006d6f,
    "u_status_cdc": 0xbcbd22,
    "u_core_reset_sync": 0x393b79,
    "u_ring_reset_sync": 0x637939,
}
NO_UNIT_COLOUR = 0xb0b0b0
BAND_COLOUR = 0x202020
MACRO_COLOUR = 0x000000

# ECO picture. Added cells are grown to a few pixels, the fewer the more,
# so that single buffers show.
ECO_DIMMING = 0.7
ECO_LEGEND_COLUMNS = 3
EDGE_COLOUR = 0xd000d0
EDGE_WIDTH = 3
ADDED_STYLES = {
    "flop": ("flops", 0xe41a1c, 0.4),
    "gate": ("copied gates", 0x000000, 0.3),
    "tap": ("tap buffers", 0x1f4fff, 0.5),
    "clock": ("clock leaf buffers", 0x00b000, 1.0),
    "read": ("read-back patch cells", 0xff8000, 0.5),
    "other": ("other added cells", 0x7f3fbf, 0.5),
}

# Routed picture, its grey at the darkest from 60% track use
LOWER_LAYERS = ["M2", "M3", "M4"]
LOWER_FULL = 0.6
LOWER_DARKEST = 0.75
LOWER_SWATCH = 0x808080
UPPER_COLOURS = {"M5": 0x1f5fd0, "M6": 0xd62728, "M7": 0x10a040}
UPPER_GAIN = 3.0

# The view draws stipples at its oversampled resolution, so the hatch
# repeats every 24 of its pixels to come out at 8 in the picture.
HATCH = ["".join("*" if (column - row) % 24 < 2 else "." for column in range(24)) for row in range(24)]
HOLLOW = ["...."]


class Picture:
    """A layout of plain boxes and texts, rendered by a KLayout view."""

    def __init__(self, dump, legend_rows):
        import klayout.db
        import klayout.lay
        self.db = klayout.db
        self.lay = klayout.lay
        self.units_per_micron = float(dump["units_per_micron"])
        self.die = [value / self.units_per_micron for value in dump["die"]]

        # The legend sits below the die and a line of text above it, both
        # sized in pixels, so the scale comes from the width alone.
        left, bottom, right, top = self.die
        self.micron_per_pixel = (right - left + 2 * MARGIN) / WIDTH
        self.legend_top = bottom - MARGIN
        self.window = klayout.db.DBox(
            left - MARGIN, self.legend_top - (legend_rows * TEXT_HEIGHT + 8) * self.micron_per_pixel,
            right + MARGIN, top + (TEXT_HEIGHT + 6) * self.micron_per_pixel)

        self.layout = klayout.db.Layout()
        self.layout.dbu = 1.0 / self.units_per_micron
        self.top = self.layout.create_cell("picture")
        self.view = klayout.lay.LayoutView()
        self.hatch = self.view.add_stipple("hatch", HATCH)
        self.hollow = self.view.add_stipple("hollow", HOLLOW)
        self.layers = []

    def layer(self, colour, pattern=0, frame=None, width=1, transparent=False):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, pattern, colour if frame is None else frame, width, transparent))
        return self.top.shapes(index)

    def box(self, shapes, box, grow=0.0):
        scale = self.units_per_micron
        shapes.insert(self.db.Box(*[int(round(value * scale)) for value in
                                    (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)]))

    def text(self, shapes, words, x, y, horizontal="left", vertical="bottom"):
        text = self.db.Text(words, self.db.Trans(self.db.Point(int(x * self.units_per_micron),
                                                               int(y * self.units_per_micron))))
        text.halign = {"left": self.db.HAlign.HAlignLeft, "centre": self.db.HAlign.HAlignCenter,
                       "right": self.db.HAlign.HAlignRight}[horizontal]
        text.valign = {"bottom": self.db.VAlign.VAlignBottom, "centre": self.db.VAlign.VAlignCenter,
                       "top": self.db.VAlign.VAlignTop}[vertical]
        shapes.insert(text)

    def plate(self, shapes, words, x, y, horizontal, vertical):
        """White box behind a text of the view's fixed-size font."""
        width = (len(words) * CHARACTER_WIDTH + 4) * self.micron_per_pixel
        height = (TEXT_HEIGHT - 2) * self.micron_per_pixel
        left = x - {"left": 0.0, "centre": width / 2, "right": width}[horizontal]
        bottom = y - {"bottom": 0.0, "centre": height / 2, "top": height}[vertical]
        self.box(shapes, [left, bottom, left + width, bottom + height])

    def legend_slot(self, index, columns):
        """Swatch box and text origin of legend entry index, filled row by row."""
        left = self.die[0]
        column_width = (self.die[2] - left) / columns
        row, column = divmod(index, columns)
        y = self.legend_top - (row + 1) * TEXT_HEIGHT * self.micron_per_pixel
        x = left + column * column_width
        size = 10 * self.micron_per_pixel
        return [x, y, x + size, y + size], x + size + 4 * self.micron_per_pixel, y + size / 2

    def save(self, path):
        self.view.show_layout(self.layout, False)
        self.view.max_hier()
        self.view.clear_layers()
        for index, colour, pattern, frame, width, transparent in self.layers:
            properties = self.lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = width
            properties.transparent = transparent
            self.view.insert_layer(self.view.end_layers(), properties)
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-color", "#000000")
        self.view.set_config("text-font", "0")
        height = int(round(self.window.height() / self.micron_per_pixel))
        self.view.save_image_with_options(path, WIDTH, height, 0, OVERSAMPLING, 0, self.window, False)


def load(path, needs):
    try:
        dump = numpy.load(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    source = str(dump["source"])
    for key, what in needs:
        if len(dump[key]) == 0:
            fail(f"{source} has no {what}")
    return dump, source


def draw_frame(picture, dump, stages_aside=True):
    """Die outline, M7 bands, macro outlines with names, and port pins."""
    scale = picture.units_per_micron

    # M7 bands
    bands = picture.layer(BAND_COLOUR, picture.hatch, transparent=True)
    for band in dump["bands"] / scale:
        picture.box(bands, band)

    # Macros, the staging SRAMs at the east edge named to their west or
    # against the die edge, and the texel banks above or below their row
    outlines = picture.layer(MACRO_COLOUR, picture.hollow, width=2)
    plates = picture.layer(0xffffff, 0, frame=0xffffff)
    texts = picture.layer(0x000000, 0)
    for name, box in zip(dump["macro_names"], dump["macro_boxes"] / scale):
        picture.box(outlines, box)
        match = re.search(r"g_(bank|stage)\\\[(\d+)\\\]", str(name))
        short = f"{match.group(1)} {match.group(2)}" if match else str(name).split(".")[0]
        upper = (box[1] + box[3]) / 2 > (picture.die[1] + picture.die[3]) / 2
        if box[2] > picture.die[2] - 20 and stages_aside:
            x, y, horizontal, vertical = box[0] - 1.0, (box[1] + box[3]) / 2, "right", "centre"
        elif box[2] > picture.die[2] - 20:
            x, horizontal = picture.window.right - picture.micron_per_pixel, "right"
            y, vertical = (box[3] + 1.0, "bottom") if upper else (box[1] - 1.0, "top")
        elif upper:
            x, y, horizontal, vertical = (box[0] + box[2]) / 2, box[3] + 1.0, "centre", "bottom"
        else:
            x, y, horizontal, vertical = (box[0] + box[2]) / 2, box[1] - 1.0, "centre", "top"
        picture.plate(plates, short, x, y, horizontal, vertical)
        picture.text(texts, short, x, y, horizontal, vertical)

    # Die and signal pins
    die = picture.layer(0x000000, picture.hollow, width=1)
    picture.box(die, picture.die)

    pins = picture.layer(0x000000, 0)
    for pin in dump["pins"] / scale:
        picture.box(pins, pin, grow=0.4)

    # Port sides
    left, _, right, top = picture.die
    above = top + 3 * picture.micron_per_pixel
    picture.text(texts, "west: AXI read port", left, above)
    picture.text(texts, "data flows west to east", (left + right) / 2, above, "centre")
    picture.text(texts, "east: AXI write port", right, above, "right")
    return texts


def draw_legend(picture, texts, entries, columns):
    """Entries of (text, colour) row by row below the die, then the macro and band keys."""
    entries = [(words, picture.layer(colour)) for words, colour in entries]
    entries.append(("SRAM macro", picture.layer(MACRO_COLOUR, picture.hollow, width=2)))
    entries.append(("M7 band (SoC buses)", picture.layer(BAND_COLOUR, picture.hatch, transparent=True)))
    for index, (words, shapes) in enumerate(entries):
        swatch, x, y = picture.legend_slot(index, columns)
        picture.box(shapes, swatch)
        picture.text(texts, words, x, y, vertical="centre")


PLACED_NEEDS = [("cell_boxes", "placed standard cell"), ("units", "cell of any u_* unit"),
                ("macro_boxes", "placed macro"), ("bands", "M7 band")]


def unit_names(dump, source):
    units = [str(unit) for unit in dump["units"]]
    uncoloured = [unit for unit in units if unit not in UNIT_COLOURS]
    if uncoloured:
        fail(f"{source} has units without a colour: {' '.join(uncoloured)}")
    return units


def dim(colour, dimming):
    channels = [(colour >> shift) & 255 for shift in (16, 8, 0)]
    red, green, blue = [int(round(value + (255 - value) * dimming)) for value in channels]
    return (red << 16) | (green << 8) | blue


def draw_units(picture, dump, units, dimming=0.0):
    grey = picture.layer(dim(NO_UNIT_COLOUR, dimming))
    shapes = {unit: picture.layer(dim(UNIT_COLOURS[unit], dimming)) for unit in units}
    for box, index in zip(dump["cell_boxes"] / picture.units_per_micron, dump["cell_units"]):
        picture.box(grey if index < 0 else shapes[units[index]], box)


def unit_entries(units, dimming=0.0):
    entries = [(unit, dim(colour, dimming)) for unit, colour in UNIT_COLOURS.items() if unit in units]
    entries.append(("clock tree and repair cells", dim(NO_UNIT_COLOUR, dimming)))
    return entries


def placed(arguments):
    dump, source = load(arguments.dump, PLACED_NEEDS)
    units = unit_names(dump, source)

    picture = Picture(dump, LEGEND_ROWS)
    draw_units(picture, dump, units)
    texts = draw_frame(picture, dump)
    entries = unit_entries(units)
    draw_legend(picture, texts, entries, -(-(len(entries) + 2) // LEGEND_ROWS))

    picture.save(arguments.picture)
    print(f"layout_picture: {arguments.picture} from {source}")


def eco(arguments):
    dump, source = load(arguments.dump, PLACED_NEEDS)
    start = str(dump["start"]) if "start" in dump else ""
    if not start:
        fail(f"{arguments.dump} was extracted from {source} without --start, so no cell is marked as added")
    added = dump["cell_added"]
    if not numpy.any(added >= 0):
        fail(f"{source} has no cell that {start} lacks")
    units = unit_names(dump, source)
    kinds = [str(kind) for kind in dump["added_kinds"]]
    counts = Counter(int(index) for index in added if index >= 0)
    entries = unit_entries(units, ECO_DIMMING)

    # Legend rows for the added kinds, the band edge, the units, and the
    # macro and band keys
    picture = Picture(dump, -(-(len(counts) + 1 + len(entries) + 2) // ECO_LEGEND_COLUMNS))
    scale = picture.units_per_micron
    draw_units(picture, dump, units, ECO_DIMMING)

    # West edge of the last M7 band
    edge = float(numpy.max(dump["bands"][:, 0])) / scale
    half = EDGE_WIDTH / 2 * picture.micron_per_pixel
    line = picture.layer(EDGE_COLOUR)
    picture.box(line, [edge - half, picture.die[1], edge + half, picture.die[3]])

    # The CRC network crowds the staging SRAMs' west side, so their names go
    # above and below the pair there.
    texts = draw_frame(picture, dump, stages_aside=False)

    # Added cells by kind, the fewest on top
    boxes = dump["cell_boxes"] / scale
    east = Counter(int(index) for index, box in zip(added, boxes) if index >= 0 and box[2] > edge)
    for index, _ in counts.most_common():
        words, colour, grow = ADDED_STYLES[kinds[index]]
        shapes = picture.layer(colour)
        for box in boxes[added == index]:
            picture.box(shapes, box, grow=grow)

    # Legend, added cells first
    legend = []
    for index, kind in enumerate(kinds):
        if counts[index]:
            words, colour, _ = ADDED_STYLES[kind]
            beyond = f", {east[index]:,} east" if east[index] else ""
            legend.append((f"{words} ({counts[index]:,}{beyond})", colour))
    legend.append((f"last band edge {edge:.3f} um", EDGE_COLOUR))
    draw_legend(picture, texts, legend + entries, ECO_LEGEND_COLUMNS)

    picture.save(arguments.picture)
    print(f"layout_picture: {arguments.picture} from {source}, {sum(counts.values())} cells added since {start}, "
          f"{sum(east.values())} east of x = {edge:.3f} um")


def spread(lines, cells, line, start, end):
    """Length of each segment (on a line, from start to end, in pixels) that falls in each cell."""
    grid = numpy.zeros((lines, cells + 1))
    inner = numpy.zeros((lines, cells + 1))
    inside = (line >= 0) & (line < lines)
    line = line[inside].astype(int)
    start = numpy.clip(start[inside], 0, cells)
    end = numpy.clip(end[inside], 0, cells)
    first = numpy.floor(start).astype(int)
    last = numpy.floor(end).astype(int)

    same = first == last
    numpy.add.at(grid, (line[same], first[same]), end[same] - start[same])

    split = ~same
    numpy.add.at(grid, (line[split], first[split]), first[split] + 1 - start[split])
    numpy.add.at(grid, (line[split], last[split]), end[split] - last[split])
    numpy.add.at(inner, (line[split], first[split] + 1), 1.0)
    numpy.add.at(inner, (line[split], last[split]), -1.0)
    return (grid + numpy.cumsum(inner, axis=1))[:, :cells]


def routed(arguments):
    dump, source = load(arguments.dump, [("macro_boxes", "placed macro"), ("bands", "M7 band")])
    if sum(len(dump[f"wires_{layer}"]) for layer in SIGNAL_LAYERS) == 0:
        fail(f"{source} has no routed signal wire on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    picture = Picture(dump, legend_rows=3)
    scale = picture.units_per_micron
    pixel = picture.micron_per_pixel
    left, bottom, right, top = picture.die
    columns = int(numpy.ceil((right - left) / pixel))
    rows = int(numpy.ceil((top - bottom) / pixel))

    # Track use of each layer in each pixel: wire length times pitch over
    # the pixel's area
    use = {}
    lengths = {}
    for layer, pitch in zip(SIGNAL_LAYERS, dump["pitches"] / scale):
        wires = dump[f"wires_{layer}"] / scale
        flat = (wires[:, 2] - wires[:, 0]) >= (wires[:, 3] - wires[:, 1])
        upright = ~flat
        lengths[layer] = float(numpy.sum(numpy.maximum(wires[:, 2] - wires[:, 0], wires[:, 3] - wires[:, 1])))
        along_x = spread(rows, columns, ((wires[flat, 1] + wires[flat, 3]) / 2 - bottom) / pixel,
                         (wires[flat, 0] - left) / pixel, (wires[flat, 2] - left) / pixel)
        along_y = spread(columns, rows, ((wires[upright, 0] + wires[upright, 2]) / 2 - left) / pixel,
                         (wires[upright, 1] - bottom) / pixel, (wires[upright, 3] - bottom) / pixel)
        use[layer] = (along_x + along_y.T) * pitch / pixel

    # Lower layers in grey, upper layers in colour over them
    lower = sum(use[layer] for layer in LOWER_LAYERS) / len(LOWER_LAYERS)
    shade = 1.0 - LOWER_DARKEST * numpy.clip(lower / LOWER_FULL, 0.0, 1.0)
    red, green, blue = shade.copy(), shade.copy(), shade.copy()
    for layer, colour in UPPER_COLOURS.items():
        opacity = numpy.clip(use[layer] * UPPER_GAIN, 0.0, 1.0)
        for channel, value in zip((red, green, blue), ((colour >> 16) & 255, (colour >> 8) & 255, colour & 255)):
            channel *= 1.0 - opacity
            channel += opacity * value / 255.0

    image = picture.lay.Image(columns, rows, picture.db.DCplxTrans(pixel, 0, False, picture.db.DVector(left, bottom)),
                              red.ravel().tolist(), green.ravel().tolist(), blue.ravel().tolist())
    picture.view.insert_image(image)

    texts = draw_frame(picture, dump)

    # Legend
    lower_length = sum(lengths[layer] for layer in LOWER_LAYERS) / 1000
    entries = [(f"{LOWER_LAYERS[0]} to {LOWER_LAYERS[-1]}, darker is denser ({lower_length:.0f} mm)", LOWER_SWATCH)]
    entries += [(f"{layer} ({lengths[layer] / 1000:.1f} mm)", colour) for layer, colour in UPPER_COLOURS.items()]
    draw_legend(picture, texts, entries, 2)

    picture.save(arguments.picture)
    print(f"layout_picture: {arguments.picture} from {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("extract", help="read a database (run inside openroad -python)")
    command.add_argument("database")
    command.add_argument("dump")
    command.add_argument("--start", help="earlier database, whose cells are not marked as added")
    command.set_defaults(run=extract)
    command = commands.add_parser("placed", help="cells by unit (run with KLayout's Python)")
    command.add_argument("dump")
    command.add_argument("picture")
    command.set_defaults(run=placed)
    command = commands.add_parser("eco", help="cells added since --start by kind (run with KLayout's Python)")
    command.add_argument("dump")
    command.add_argument("picture")
    command.set_defaults(run=eco)
    command = commands.add_parser("routed", help="signal wiring by layer (run with KLayout's Python)")
    command.add_argument("dump")
    command.add_argument("picture")
    command.set_defaults(run=routed)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
