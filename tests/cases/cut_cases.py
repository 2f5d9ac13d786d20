#!/usr/bin/env python3
# ============================================================================
# cut_cases.py : small spare and wiring DEF cases cut from a layout
# ============================================================================

import argparse
import os
import re

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
ISLAND_CELLS = 20
CLOCK_PIN = ("    - clk + NET clk + DIRECTION INPUT + USE SIGNAL\n"
             "      + PORT\n        + LAYER M5 ( -12 -42 ) ( 12 42 )\n")


# ----------------------------------------------------------------------------
# DEF text
# ----------------------------------------------------------------------------
def read_sections(path):
    header = []
    sections = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if section is None:
                if words[0] in HEADER_KEYS:
                    header.append(line)
                elif len(words) >= 3 and words[2] == ";" and words[1].isdigit():
                    section = words[0]
                    sections[section] = []
            elif words[:2] == ["END", section]:
                section = None
            elif line.startswith("    - "):
                sections[section].append([line])
            else:
                sections[section][-1].append(line)
    return header, sections


def name_of(statement):
    return statement[0].split()[1]


def write(path, note, header, sections):
    with open(path, "w") as handle:
        for line in note:
            handle.write(f"# {line}\n")
        handle.writelines(header)
        for section, statements in sections:
            handle.write(f"{section} {len(statements)} ;\n")
            for statement in statements:
                handle.writelines(statement)
            handle.write(f"END {section}\n")
        handle.write("END DESIGN\n")


def banner(name, text):
    rule = "=" * 76
    return [rule, f"{name} : {text}", rule]


def place_of(statement):
    words = statement[0].split()
    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
    return int(words[at + 2]), int(words[at + 3])


def replace_place(statement, x, y):
    line = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", lambda m: f"+ {m.group(1)} ( {x} {y} )", statement[0])
    return [line] + statement[1:]


# ----------------------------------------------------------------------------
# Spare cases
# ----------------------------------------------------------------------------
def spare_cases(header, sections, island, sizes, out):
    components = sections["COMPONENTS"]
    prefix = f"spare_{island}_"
    spares = [c for c in components if name_of(c).startswith(prefix)]
    macros = [c for c in components if c[0].split()[2] in sizes]
    if len(spares) != ISLAND_CELLS or not macros:
        raise SystemExit(f"island {island}: {len(spares)} cells, {len(macros)} macros")
    xs = [place_of(c)[0] for c in spares]
    ys = [place_of(c)[1] for c in spares]
    cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
    registers = [c for c in components if re.match(r"(SDF|DFF)", c[0].split()[2])
                 and not name_of(c).startswith("spare_")
                 and abs(place_of(c)[0] - cx) + abs(place_of(c)[1] - cy) < 20000][:6]

    tie_net = next(n for n in sections["NETS"] if name_of(n) == f"spare_{island}_lo")
    tie_text = " ".join(line.strip() for line in tie_net)
    tie_text = tie_text[:tie_text.index(" +")] if " +" in tie_text else tie_text.rstrip(" ;")
    flops = sorted(name_of(c) for c in spares if "_sdfh_" in name_of(c))
    clock = "    - clk ( PIN clk ) " + " ".join(f"( {flop} CLK )" for flop in flops) + " + USE CLOCK ;\n"
    pin_x = int(header[-1].split()[6]) // 2
    pin_y = int(header[-1].split()[7]) - 42
    pins = [[CLOCK_PIN + f"        + PLACED ( {pin_x} {pin_y} ) N ;\n"]]

    def case(name, text, spare_cells, tie_line, extra):
        note = banner(name, text) + [
            f"Cut by cut_cases.py from a routed layout: island {island}, the macros",
            "and up to six registers within 20 um of the island, with connections only.",
            "The spare flip-flops' CLK pins are put on clk, as the spare cell plan asks.",
        ] + extra
        write(os.path.join(out, name), note, header,
              [("COMPONENTS", macros + spare_cells + registers), ("PINS", pins),
               ("NETS", [[tie_line + " + USE SIGNAL ;\n"], [clock]])])

    case("spares_good.def", "one spare island that passes", spares, "    " + tie_text, [])

    # One gate pulled to 3 um from the nearest macro edge
    moved_name = f"{prefix}nand2_0"
    moved = next(c for c in spares if name_of(c) == moved_name)
    x, y = place_of(moved)
    best = None
    for macro in macros:
        mx, my = place_of(macro)
        width, height = sizes[macro[0].split()[2]]
        if macro[0].split()[-2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (mx, my, mx + width, my + height)
        sides = {"west": box[0] - x, "east": x - box[2], "south": box[1] - y, "north": y - box[3]}
        side, gap = max(sides.items(), key=lambda item: item[1])
        if best is None or gap < best[0]:
            best = (gap, side, box)
    gap, side, box = best
    if side in ("west", "east"):
        x = box[0] - 3000 - 324 if side == "west" else box[2] + 3000
        y = min(max(y, box[1]), box[3] - 270)
    else:
        y = box[1] - 3000 - 270 if side == "south" else box[3] + 3000
        x = min(max(x, box[0]), box[2] - 324)
    y -= (y - 1080) % 270
    halo_cells = [replace_place(c, x, y) if c is moved else c for c in spares]
    case("spares_halo_bad.def", "a spare moved into a macro halo", halo_cells, "    " + tie_text,
         [f"{moved_name} is then moved to about 3 um from the nearest macro."])

    # One gate input left off the tie net
    open_text = tie_text.replace(f"( {moved_name} B ) ", "")
    if open_text == tie_text:
        raise SystemExit(f"{moved_name} B is not on the tie net")
    case("spares_open_bad.def", "a spare input left open", spares, "    " + open_text,
         [f"{moved_name} B is then taken off the tie net."])


# ----------------------------------------------------------------------------
# Wiring cases
# ----------------------------------------------------------------------------
def wiring_cases(header, sections, out):
    # Two shapes of each layer and kind from each supply net
    special = []
    for statement in sections["SPECIALNETS"]:
        kept = [statement[0]]
        seen = {}
        for line in statement[1:]:
            words = line.split()
            body = words[2:] if words[0] == "+" else words[1:]
            kind = (body[0], "via" if body[-1] not in (")", ";") and body[-1].startswith(("via", "VIA")) else "wire")
            seen[kind] = seen.get(kind, 0) + 1
            if seen[kind] <= 2:
                kept.append("      NEW " + " ".join(body).rstrip(" ;") + "\n")
        kept[1] = kept[1].replace("      NEW ", "      + ROUTED ", 1)
        kept[-1] = kept[-1].rstrip("\n") + " ;\n"
        special.append(kept)

    # Six signal nets routed on M2 to M5
    nets = [n for n in sections["NETS"]
            if all(f" {layer} " in "".join(n) for layer in ("M2", "M3", "M4", "M5"))
            and "( PIN " not in n[0] and len(n) < 40][:6]
    cells = set()
    for net in nets:
        cells.update(re.findall(r"\( (\S+) \S+ \)", net[0]))
    cells.discard("PIN")
    components = [c for c in sections["COMPONENTS"] if name_of(c) in cells]
    vias = sections["VIAS"]

    def case(name, text, extra, components=components, special=special, nets=nets):
        note = banner(name, text) + [
            "Cut by cut_cases.py from a routed layout: two shapes of each layer and kind",
            "of the supply nets, six signal nets routed on M2 to M5 and their cells.",
        ] + extra
        write(os.path.join(out, name), note, header,
              [("VIAS", vias), ("COMPONENTS", components), ("SPECIALNETS", special), ("NETS", nets)])

    case("wiring_start.def", "start of the wiring comparison cases", [])

    # Metal-only change: a load moved from the second net to the first, and
    # one M3 wire of the first net made longer
    first = nets[0]
    at = next(i for i, line in enumerate(first) if " M3 (" in line and ") (" in line)
    words = first[at].split()
    end = len(words) - 1 - words[::-1].index("(")
    coordinate = 2 if words[end + 2] != "*" else 1
    words[end + coordinate] = str(int(words[end + coordinate]) + 90)
    longer = "      " + " ".join(words) + "\n"
    load = re.findall(r"\( \S+ \S+ \)", nets[1][0])[-1]
    changed = [first[0].replace(" + USE", f" {load} + USE", 1)] + first[1:at] + [longer] + first[at + 1:]
    second = [nets[1][0].replace(f" {load}", "", 1)] + nets[1][1:]
    case("wiring_metal.def", "a metal-only change that passes",
         [f"The load {load} then moves from the second net to the first, and one",
          "M3 wire of the first net is made 90 units longer."],
         nets=[changed, second] + nets[2:])

    # A supply stripe shifted
    power = [list(statement) for statement in special]
    at = next(i for i, line in enumerate(power[0]) if "STRIPE (" in line and ") (" in line)
    power[0][at] = re.sub(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 54} ", power[0][at], count=1)
    case("wiring_power_bad.def", "a power grid shape changed",
         ["One stripe of the first supply net is then shifted by 54 units."], special=power)

    # An M8 wire on a signal net
    second = list(nets[1])
    x, y = re.search(r"\( (\d+) (\d+) \)", second[1]).groups()
    second.insert(2, f"      NEW M8 ( {x} {y} ) ( {int(x) + 1000} * )\n")
    case("wiring_m8_bad.def", "an M8 wire added to a signal net",
         ["The second net then gains a wire on M8."], nets=[nets[0], second] + nets[2:])

    # A cell moved
    moved = list(components)
    x, y = place_of(moved[0])
    moved[0] = replace_place(moved[0], x + 54, y)
    case("wiring_moved_bad.def", "a cell moved by one site",
         [f"{name_of(moved[0])} is then moved by one site."], components=moved)


def main():
    parser = argparse.ArgumentParser(description="cut the spare and wiring DEF cases from a routed layout")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--island", default="10")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    header, sections = read_sections(args.def_path)
    spare_cases(header, sections, args.island, sizes, args.out)
    wiring_cases(header, sections, args.out)


if __name__ == "__main__":
    main()
