#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : routed layout by unit, and global-route congestion
# ============================================================================
"""layout_picture.py cells DEF PNG --lef LEF...: standard cells coloured by
unit, macros outlined and named.
layout_picture.py congestion USAGE PNG: global-route usage of every gcell
from the file of gcell_usage.tcl, as a heat map over the die."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX     = 1000
MARGIN_UM    = 2.0
OVERSAMPLING = 3
TEXT_PX      = 11          # height of legend text
TEXT_FONT    = 2           # KLayout's plain stroke font, which scales and turns

# Character width of that font over its height, with some room, for fitting
# names and legend columns
CHARACTER_WIDTH = 0.8

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
UNIT_COLOURS = [
    ("lane 0",              0x4477AA),
    ("lane 1",              0xEE7733),
    ("lane 2",              0x228833),
    ("lane 3",              0xAA3377),
    ("loader",              0x33BBEE),
    ("packer",              0xCC3311),
    ("regs",                0xCCBB44),
    ("other top",           0x7F5F3F),
    ("spare cells",         0xFF00FF),
    ("clock and scan trees", 0x505050),
    ("repair buffers",      0xB4B4B4),
    ("logic not reached",   0xDDDDDD),
]
MACRO_COLOUR = 0x000000
TEXT_COLOUR  = 0x000000
BACKGROUND   = 0xFFFFFF

PHYSICAL_MASTERS = re.compile(r"^(DECAP|FILLER|TAPCELL)")
TREE_NAMES       = re.compile(r"^(clkbuf|clk_root|macro_clock|scan_)")
REPAIR_NAMES     = re.compile(r"^(hold|rebuffer|split|wire|output|input|load_slew)\d")
LANE_NAMES       = re.compile(r"^g_lane\[(\d+)\]\.")

# A net wider than this is a reset or enable spread over many units, and
# would carry one unit's label into the others.
MAX_NET_PINS = 40

# Heat map bins: upper bound of usage over capacity, and colour
HEAT_BINS = [
    (0.40, 0xFFFFCC),
    (0.50, 0xFFEDA0),
    (0.60, 0xFED976),
    (0.70, 0xFEB24C),
    (0.80, 0xFD8D3C),
    (0.90, 0xFC4E2A),
    (1.00, 0xE31A1C),
    (None, 0x6A006A),
]
NO_CAPACITY_COLOUR = 0x999999


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
class Picture:
    """One top cell, a layer for each colour, drawn over the die box."""

    def __init__(self, die):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.die = die
        self.um_per_px = (die.width() + 2 * MARGIN_UM) / WIDTH_PX
        self.styles = []
        # Texts go on a layer of the background colour, because the view
        # marks each text origin in its layer's colour. The text itself takes
        # the configured text colour.
        self.texts = self.layer(BACKGROUND)

    def layer(self, colour):
        number = len(self.styles) + 1
        self.styles.append((number, colour))
        return self.top.shapes(self.layout.layer(number, 0))

    def text(self, string, x, y, height_px, vertical=False, centred=False):
        transform = db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y))
        text = db.DText(string, transform, height_px * self.um_per_px, TEXT_FONT)
        text.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        self.texts.insert(text)

    def outline(self, box, colour=MACRO_COLOUR):
        """A frame one pixel wide, drawn filled."""
        width = round(self.um_per_px / self.layout.dbu)
        frame = db.Region(box.to_itype(self.layout.dbu))
        self.layer(colour).insert(frame - frame.sized(-width))

    def legend(self, entries, top):
        """Swatches with labels in columns under the die, returns the band's bottom."""
        line = TEXT_PX * self.um_per_px
        column_width = (max(len(label) for label, _ in entries) * CHARACTER_WIDTH + 3) * line
        columns = max(1, int(self.die.width() // column_width))
        rows = -(-len(entries) // columns)
        for number, (label, colour) in enumerate(entries):
            x = self.die.left + (number // rows) * column_width
            y = top - (number % rows + 0.5) * 1.6 * line
            swatch = db.DBox(x, y - 0.45 * line, x + 1.2 * line, y + 0.45 * line)
            self.layer(colour).insert(swatch)
            self.outline(swatch, 0x808080)
            self.text(label, x + 1.8 * line, y, TEXT_PX)
        return top - rows * 1.6 * line

    def caption(self, lines, top):
        line = TEXT_PX * self.um_per_px
        for number, string in enumerate(lines):
            self.text(string, self.die.left, top - (number + 0.8) * 1.5 * line, TEXT_PX)
        return top - (len(lines) + 1) * 1.5 * line

    def macro_name(self, name, box):
        """Instance name along the long side of a macro, split at the dots."""
        lines = []
        for part in name.split("."):
            if lines and len(lines[-1]) + len(part) + 1 <= 22:
                lines[-1] += "." + part
            else:
                lines.append(part)
        vertical = box.height() > box.width()
        along, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
        longest = max(len(text) for text in lines)
        height = min(0.85 * along / (longest * CHARACTER_WIDTH), 0.8 * across / (1.4 * len(lines)),
                     TEXT_PX * self.um_per_px)
        centre = box.center()
        for number, text in enumerate(lines):
            offset = (number - (len(lines) - 1) / 2) * 1.4 * height
            if vertical:
                self.text(text, centre.x + offset, centre.y, height / self.um_per_px, True, True)
            else:
                self.text(text, centre.x, centre.y - offset, height / self.um_per_px, False, True)

    def save(self, path, bottom):
        box = db.DBox(self.die.left - MARGIN_UM, bottom, self.die.right + MARGIN_UM, self.die.top + MARGIN_UM)
        height_px = round(box.height() / self.um_per_px)

        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", str(TEXT_FONT))
        view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, colour in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, WIDTH_PX, height_px, 0, OVERSAMPLING, 0, box, False)


# ----------------------------------------------------------------------------
# DEF and LEF
# ----------------------------------------------------------------------------
def read_sizes(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
    return sizes, blocks


def read_def(path):
    """Die box (um), placed components and the instances on each net."""
    die = None
    units = 1000.0
    components = {}
    nets = []
    section = None
    pins = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.match(r"^-?\d+$", word)]
                die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif section == "COMPONENTS":
            if words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1]] = (words[2], float(match.group(1)) / units,
                                            float(match.group(2)) / units, match.group(3))
        elif section == "NETS":
            if words[0] == "-":
                pins = []
                nets.append(pins)
            elif words[0] in ("+", "NEW", ";"):
                pins = None
                continue
            if pins is not None:
                head = line.split(" + ")[0]
                pins.extend(name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if name != "PIN")
                if " + " in line:
                    pins = None
    if die is None or not components:
        sys.exit(f"layout_picture.py: no DIEAREA or no placed components in {path}")
    return die, components, nets


def placed_box(x, y, orient, size):
    width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
    return db.DBox(x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------
def named_unit(name):
    name = name.replace("\\", "")
    if name.startswith("spare_"):
        return "spare cells"
    lane = LANE_NAMES.match(name)
    if lane:
        return f"lane {lane.group(1)}"
    if "." in name:
        unit = name.split(".")[0]
        return {"u_loader": "loader", "u_packer": "packer", "u_regs": "regs"}.get(unit, "other top")
    if name == "scan_lockup" or TREE_NAMES.match(name):
        return "clock and scan trees"
    return None


def attribute_units(components, nets):
    """Unit of every cell. Unnamed logic and repair buffers take the unit of
    the nearest named cells or macros through their nets, by majority at
    equal distance."""
    unit = {}
    open_cells = set()
    for name, (master, _, _, _) in components.items():
        if PHYSICAL_MASTERS.match(master):
            continue
        found = named_unit(name)
        if found:
            unit[name] = found
        else:
            open_cells.add(name)

    nets_of = collections.defaultdict(list)
    for number, pins in enumerate(nets):
        if len(pins) <= MAX_NET_PINS:
            for name in pins:
                nets_of[name].append(number)

    frontier = [name for name, found in unit.items() if found not in ("clock and scan trees", "spare cells")]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for number in nets_of[name]:
                for other in nets[number]:
                    if other in open_cells and other not in unit:
                        votes[other][unit[name]] += 1
        for name, counter in votes.items():
            unit[name] = counter.most_common(1)[0][0]
        frontier = list(votes)

    shown = dict(unit)
    for name in open_cells:
        shown[name] = "repair buffers" if REPAIR_NAMES.match(name) else unit.get(name, "logic not reached")
    return shown, sum(1 for name in open_cells if name in unit)


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
def draw_cells(arguments):
    sizes, blocks = read_sizes(arguments.lef)
    die, components, nets = read_def(arguments.input)
    for name, (master, _, _, _) in components.items():
        if master not in sizes:
            sys.exit(f"layout_picture.py: no LEF size for {master} ({name})")
    units, reached = attribute_units(components, nets)

    picture = Picture(die)
    picture.outline(die, 0x808080)
    layers = {label: picture.layer(colour) for label, colour in UNIT_COLOURS}
    counts = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        if name in units and master not in blocks:
            layers[units[name]].insert(placed_box(x, y, orient, sizes[master]))
            counts[units[name]] += 1
    for name, (master, x, y, orient) in components.items():
        if master in blocks:
            box = placed_box(x, y, orient, sizes[master])
            picture.outline(box)
            picture.macro_name(name.replace("\\", ""), box)

    entries = [(f"{label} ({counts[label]:,})", colour) for label, colour in UNIT_COLOURS if counts[label]]
    bottom = picture.legend(entries, die.bottom - MARGIN_UM)
    bottom = picture.caption([
        f"{sum(counts.values()):,} standard cells, fill and taps left out. "
        f"{reached:,} cells without a unit name are given the unit of the",
        "nearest named cells through their nets; the repair buffers among them stay grey.",
    ], bottom)
    picture.save(arguments.output, bottom)
    print(f"layout_picture.py: {arguments.output}, " +
          ", ".join(f"{label} {counts[label]}" for label, _ in UNIT_COLOURS))


def read_usage(path):
    die = None
    xs = ys = None
    macros = []
    directions = {}
    usage = collections.defaultdict(dict)
    capacity = collections.defaultdict(dict)
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            die = db.DBox(*map(float, words[1:5]))
        elif words[0] == "x":
            xs = [float(word) for word in words[1:]]
        elif words[0] == "y":
            ys = [float(word) for word in words[1:]]
        elif words[0] == "macro":
            macros.append(db.DBox(*map(float, words[2:6])))
        elif words[0] == "layer":
            directions[words[1]] = words[2]
        elif words[0] in ("usage", "capacity"):
            table = usage if words[0] == "usage" else capacity
            table[words[1]][int(words[2])] = [float(word) for word in words[3:]]
    if die is None or not xs or not ys:
        sys.exit(f"layout_picture.py: {path} has no die or grid")
    return die, xs, ys, macros, directions, usage, capacity


def draw_congestion(arguments):
    die, xs, ys, macros, directions, usage, capacity = read_usage(arguments.input)
    layers = [name for name in capacity if any(any(row) for row in capacity[name].values())]
    if not layers:
        sys.exit(f"layout_picture.py: {arguments.input} shows no routing capacity")

    picture = Picture(die)
    bins = [picture.layer(colour) for _, colour in HEAT_BINS]
    blocked = picture.layer(NO_CAPACITY_COLOUR)
    regions = [db.Region() for _ in HEAT_BINS]
    counts = collections.Counter()
    peak = 0.0
    open_peak = (0.0, None)
    overflow = 0
    x_edges = xs + [die.right]
    y_edges = ys + [die.top]
    for j in range(len(ys)):
        for i in range(len(xs)):
            worst = None
            for direction in ("horizontal", "vertical"):
                used = sum(usage[name][j][i] for name in layers if directions[name] == direction)
                total = sum(capacity[name][j][i] for name in layers if directions[name] == direction)
                if total > 0:
                    worst = max(worst or 0.0, used / total)
            overflow += any(usage[name][j][i] > capacity[name][j][i] for name in layers)
            gcell = db.DBox(x_edges[i], y_edges[j], x_edges[i + 1], y_edges[j + 1])
            if worst is None:
                blocked.insert(gcell)
                counts["none"] += 1
                continue
            peak = max(peak, worst)
            if worst > open_peak[0] and not any(macro.overlaps(gcell) for macro in macros):
                open_peak = (worst, gcell.center())
            number = next(k for k, (bound, _) in enumerate(HEAT_BINS) if bound is None or worst <= bound)
            regions[number].insert(gcell.to_itype(picture.layout.dbu))
            counts[number] += 1
    for shapes, region in zip(bins, regions):
        shapes.insert(region.merged())

    picture.outline(die, 0x000000)
    for box in macros:
        picture.outline(box)

    labels = []
    lower = 0.0
    for number, (bound, colour) in enumerate(HEAT_BINS):
        if bound is None:
            label = f"over {lower:.0%}"
        elif number == 0:
            label = f"up to {bound:.0%}"
        else:
            label = f"{lower:.0%} to {bound:.0%}"
        labels.append((f"{label} ({counts[number]:,})", colour))
        lower = bound or lower
    if counts["none"]:
        labels.append((f"no capacity ({counts['none']:,})", NO_CAPACITY_COLOUR))
    peak_text = f"Peak {peak:.0%}"
    if open_peak[1]:
        peak_text += f", clear of the macros {open_peak[0]:.0%} at ({open_peak[1].x:.1f}, {open_peak[1].y:.1f}) um"
    bottom = picture.legend(labels, die.bottom - MARGIN_UM)
    bottom = picture.caption([
        f"Usage over capacity of each {xs[1] - xs[0]:.2f} um gcell, the worse of the horizontal and vertical "
        f"layers {layers[0]} to {layers[-1]}.",
        "Usage counts blocked tracks, such as those under the macros' obstructions.",
        f"{peak_text}. {overflow} gcells over capacity on any layer.",
    ], bottom)
    picture.save(arguments.output, bottom)
    print(f"layout_picture.py: {arguments.output}, {len(xs)} x {len(ys)} gcells, peak {peak:.0%}, "
          f"{overflow} gcells over capacity")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["cells", "congestion"])
    parser.add_argument("input", help="routed DEF, or the gcell usage file")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files with the cell and macro sizes")
    arguments = parser.parse_args()
    if arguments.kind == "cells":
        if not arguments.lef:
            sys.exit("layout_picture.py: cells needs --lef")
        draw_cells(arguments)
    else:
        draw_congestion(arguments)


if __name__ == "__main__":
    main()
