"""Placement picture by unit, written to doc/placement.png."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Unit colours, in the order of the data flow from the host link to the media port
UNIT_COLOURS = [
    ("u_host_link", 0x1f77b4),
    ("u_csr", 0x9edae5),
    ("u_write_buffer", 0xaec7e8),
    ("u_read_buffer", 0x17becf),
    ("u_line_match", 0xff7f0e),
    ("u_write_window", 0xd62728),
    ("u_read_window", 0x2ca02c),
    ("u_write_queue", 0xff9896),
    ("u_read_queue", 0x98df8a),
    ("u_picker", 0x9467bd),
    ("u_partition_state", 0xe377c2),
    ("u_media_port", 0x8c564b),
    ("u_clocks", 0xbcbd22),
]
OTHER_COLOUR = 0xc8c8c8
SPARE_COLOUR = 0x000000
SPARES = "spare cells"
MACRO_COLOUR = 0x202020
DIE_COLOUR = 0x808080

# Pins that tie a cell to far parts of the design
IGNORED_PINS = {"SI", "SE", "CLK", "clk"}
LARGEST_NET = 32


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    name = unescape(name)
    if name.startswith("spare_"):
        return SPARES
    return name.split(".", 1)[0] if "." in name else None


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    """Die area, placed components and the signal nets' instances."""
    die = None
    scale = 1000.0
    components = {}
    nets = []
    section = None
    statement = ""
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    die = [value / scale for value in numbers[:4]]
                elif stripped.startswith("COMPONENTS"):
                    section = "components"
                elif stripped.startswith("NETS"):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components[name] = (master, float(x) / scale, float(y) / scale, orientation)
            elif section == "nets" and "+ USE CLOCK" not in text:
                members = [(instance, pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text)
                           if instance != "PIN" and pin not in IGNORED_PINS]
                if 1 < len(members) <= LARGEST_NET:
                    nets.append([instance for instance, _ in members])
    if die is None or not components:
        raise ValueError(f"no die area or no components in {path}")
    return die, components, nets


def assign_units(components, nets, masters):
    """Unit of each standard cell: its name's first level, else the nearest named cells' majority."""
    units = {}
    for name, (master, *_rest) in components.items():
        if master in masters["physical"] or master in masters["macros"]:
            continue
        units[name] = unit_of(name)

    # Join cells through their nets
    neighbours = collections.defaultdict(list)
    for members in nets:
        for member in members:
            for other in members:
                if other != member and other in units:
                    neighbours[member].append(other)

    # Spread the names outwards one net at a time. A cell that synthesis left
    # without a hierarchical name takes the unit that most of its named
    # neighbours belong to.
    while True:
        found = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = collections.Counter(units[other] for other in neighbours[name] if units[other] and units[other] != SPARES)
            if votes:
                found[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        units.update(found)
    return units


def cell_box(x, y, orientation, size):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def frame(box, width, dbu):
    inner = db.Region(box.to_itype(dbu))
    return db.Region(box.enlarged(width, width).to_itype(dbu)) - inner


def draw(die, components, units, sizes, macros, out, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    names = [unit for unit, _ in UNIT_COLOURS] + ["other", SPARES]
    colours = dict(UNIT_COLOURS, other=OTHER_COLOUR)
    colours[SPARES] = SPARE_COLOUR
    layers = {unit: layout.layer(number, 0) for number, unit in enumerate(names, start=1)}
    macro_layer = layout.layer(100, 0)
    backing_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    die_layer = layout.layer(103, 0)

    x1, y1, x2, y2 = die
    scale = (x2 - x1 + 4.0) / width
    character = 8.0 * scale
    text_height = 11.0 * scale

    def label(text, x, y, align):
        left = {0: x, 1: x - len(text) * character / 2, 2: x - len(text) * character}[align]
        backing = db.DBox(left - 4 * scale, y - text_height / 2, left + len(text) * character + 4 * scale,
                          y + text_height / 2)
        top.shapes(backing_layer).insert(backing)
        shape = db.DText(text, db.DTrans(db.DVector(x, y)))
        shape.halign = align
        shape.valign = 1
        top.shapes(text_layer).insert(shape)

    # Draw the cells by unit. Each box grows a little so that a row reads as
    # one band at this scale.
    counts = collections.Counter()
    regions = collections.defaultdict(db.Region)
    for name, unit in units.items():
        master, x, y, orientation = components[name]
        unit = unit if unit in colours else "other"
        counts[unit] += 1
        regions[unit].insert(cell_box(x, y, orientation, sizes[master]).to_itype(layout.dbu))
    grow = int(0.06 / layout.dbu)
    for unit, region in regions.items():
        # Spare clusters drawn larger, so that each shows as a mark
        top.shapes(layers[unit]).insert(region.sized(grow * 10 if unit == SPARES else grow))

    # Outline and name the SRAMs, beside the narrow ones
    centre = (x1 + x2) / 2
    for name in sorted(macros):
        master, x, y, orientation = components[name]
        box = cell_box(x, y, orientation, sizes[master])
        top.shapes(macro_layer).insert(frame(box, 0.5, layout.dbu))
        text = unescape(name).rsplit(".u_macro", 1)[0].replace(".u_sram_", " ")
        if len(text) * character < box.width() - 2.0:
            label(text, box.center().x, box.center().y, 1)
        elif box.center().x < centre:
            label(text, box.left - 1.0, box.center().y, 2)
        else:
            label(text, box.right + 1.0, box.center().y, 0)

    # Frame the die
    die_box = db.DBox(x1, y1, x2, y2)
    top.shapes(die_layer).insert(frame(die_box, 0.5, layout.dbu))

    # List the units under the die
    row_height = 2.0 * text_height
    column_width = (x2 - x1) / 4
    shown = [unit for unit in names if counts[unit]]
    for index, unit in enumerate(shown):
        column, row = index % 4, index // 4
        left = x1 + column * column_width
        middle = y1 - 1.5 * text_height - row * row_height
        swatch = text_height / 2
        top.shapes(layers[unit]).insert(db.DBox(left, middle - swatch, left + 2 * swatch, middle + swatch))
        label(f"{unit} ({counts[unit]:,} cells)", left + 3 * swatch, middle, 0)

    # Render with solid fills
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "true"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    palette = {layout.get_info(layers[unit]).layer: colours[unit] for unit in layers}
    for index, colour in ((macro_layer, MACRO_COLOUR), (backing_layer, 0xffffff), (text_layer, MACRO_COLOUR),
                          (die_layer, DIE_COLOUR)):
        palette[layout.get_info(index).layer] = colour
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        colour = palette[properties.source_layer]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.set_layer_properties(entry, properties)
        entry.next()
    bounds = top.dbbox().enlarged(2.0, 2.0)
    height = int(round(width * bounds.height() / bounds.width()))
    view.save_image_with_options(out, width, height, 0, 1, 1.0, bounds, False)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1400, help="width in pixels")
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    die, components, nets = read_def(args.def_file)
    macros = {name for name, (master, *_rest) in components.items() if master.startswith("fakeram")}
    physical = {master for master, *_rest in components.values() if master.startswith(("TAPCELL", "FILLER", "DECAP"))}
    missing = {master for master, *_rest in components.values() if master not in sizes}
    if missing:
        print(f"ERROR: no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
        return 2
    if len(macros) != 8:
        print(f"ERROR: {len(macros)} SRAM macros in {args.def_file}, not 8")
        return 2

    units = assign_units(components, nets, {"physical": physical, "macros": {components[name][0] for name in macros}})
    named = sum(1 for name in units if unit_of(name))
    print(f"{len(units)} standard cells, {named} named by their unit, {len(macros)} SRAMs")
    counts = draw(die, components, units, sizes, macros, args.out, args.width)
    for unit, count in counts.most_common():
        print(f"  {unit:<18} {count:7d}")
    print(f"picture written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
