#!/usr/bin/env python3
# ============================================================================
# compare_wiring.py : routed wiring of two DEFs, layer by layer
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

from def_stream import DefError, connections, statements

# Layers that a metal-only revision must leave as they are
FROZEN_LAYERS = {"M8", "M9"}
ROUTE_KEYS    = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ELEMENT_KEYS  = {"SHAPE", "STYLE", "MASK"}
FILL_MASTERS  = ("FILLER", "DECAP", "TAPCELL")
MASK64        = (1 << 64) - 1


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
def read_tech(path):
    """Routing and cut layers in order, and the layers of every fixed via."""
    layers = []
    kinds = {}
    vias = {}
    layer = via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer:
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(layer)
                    kinds[layer] = words[1]
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via:
                vias[via].append(words[1])
            elif words[:2] == ["END", via]:
                via = None
    if not layers or not vias:
        stop(f"{path}: no layers or no vias read")
    return layers, kinds, vias


# ----------------------------------------------------------------------------
# Wiring elements
# ----------------------------------------------------------------------------
class Reader:
    """Turns the routing of a net into shapes: wires, patches and vias, each
    with the layer it belongs to in the table."""

    def __init__(self, kinds, vias):
        self.kinds = kinds
        self.vias = vias

    def add_vias(self, words):
        name = words[1]
        layers = []
        for at, word in enumerate(words):
            if word == "LAYERS":
                layers = words[at + 1:at + 4]
            elif word == "RECT" and words[at + 1] not in layers:
                layers.append(words[at + 1])
        if not layers:
            raise DefError(f"via {name}: no layers")
        self.vias[name] = layers

    def via_layers(self, name):
        layers = self.vias.get(name)
        if layers is None:
            raise DefError(f"via {name} is defined nowhere")
        cut = [layer for layer in layers if self.kinds.get(layer) == "CUT"]
        metals = [layer for layer in layers if self.kinds.get(layer) == "ROUTING"]
        if len(cut) != 1 or len(metals) != 2:
            raise DefError(f"via {name}: layers {' '.join(layers)} not read")
        return cut[0], metals

    def element(self, net, words, special):
        """Shapes of one routing element: a layer, for special nets a width,
        options, then points, patches and vias."""
        layer = words[0]
        if self.kinds.get(layer) != "ROUTING":
            raise DefError(f"net {net}: '{layer}' is not a routing layer")
        at = 1
        width = None
        if special:
            width = words[1]
            at = 2
        options = []
        shapes = []
        point = None
        virtual = False
        while at < len(words):
            word = words[at]
            if word == "(":
                end = words.index(")", at)
                values = words[at + 1:end]
                if len(values) not in (2, 3):
                    raise DefError(f"net {net}: point ( {' '.join(values)} ) not read")
                x = point[0] if values[0] == "*" and point else values[0]
                y = point[1] if values[1] == "*" and point else values[1]
                extension = values[2] if len(values) == 3 else ""
                if "*" in (x, y):
                    raise DefError(f"net {net}: '*' without a previous point")
                here = (int(x), int(y), extension)
                if point is not None and not virtual:
                    first, second = sorted((point, here))
                    shapes.append((layer, ("wire", net, layer, width, tuple(options), first, second)))
                point = here
                virtual = False
                at = end + 1
            elif word == "RECT":
                if point is None or words[at + 1] != "(" or words[at + 6] != ")":
                    raise DefError(f"net {net}: RECT not read")
                box = tuple(int(value) for value in words[at + 2:at + 6])
                shapes.append((layer, ("patch", net, layer, point[:2], box)))
                at += 7
            elif word == "VIRTUAL":
                virtual = True
                at += 1
            elif word == "TAPER":
                options.append(word)
                at += 1
            elif word in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                options.append(f"{word}={words[at + 1]}")
                at += 2
            elif word == "+":
                at += 1
            elif word == "DO":
                if not shapes or shapes[-1][1][0] != "via" or words[at + 2] != "BY" or words[at + 4] != "STEP":
                    raise DefError(f"net {net}: DO not read")
                cut, shape = shapes[-1]
                shapes[-1] = (cut, shape + (tuple(words[at + 1:at + 7]),))
                at += 7
            else:
                if point is None:
                    raise DefError(f"net {net}: via {word} before any point")
                cut, metals = self.via_layers(word)
                shapes.append((cut, ("via", net, word, point[:2], tuple(options))))
                if layer in metals:
                    layer = metals[1] if layer == metals[0] else metals[0]
                at += 1
        return shapes

    def routing(self, words, start, special):
        """Shapes of a net statement, from the word after its connections,
        and its other properties."""
        net = words[1]
        shapes = []
        properties = []
        element = None
        at = start
        while at < len(words):
            word = words[at]
            if word == "+" and at + 1 < len(words):
                key = words[at + 1]
                if key in ROUTE_KEYS:
                    if element:
                        shapes.extend(self.element(net, element, special))
                    element = []
                    at += 2
                    continue
                if element is not None and key in ELEMENT_KEYS:
                    element.extend(words[at:at + 3])
                    at += 3
                    continue
                if element:
                    shapes.extend(self.element(net, element, special))
                element = None
                properties.append(key)
                at += 2
                continue
            if word == "NEW" and element is not None:
                if element:
                    shapes.extend(self.element(net, element, special))
                element = []
                at += 1
                continue
            if element is not None:
                element.append(word)
            else:
                properties.append(word)
            at += 1
        if element:
            shapes.extend(self.element(net, element, special))
        if special and any(key in ("RECT", "POLYGON", "VIA") for key in properties):
            raise DefError(f"special net {net}: RECT, POLYGON or VIA shapes are not read")
        return shapes, properties

    def fill(self, words):
        """Shapes of a FILLS statement."""
        if words[1] == "LAYER":
            layer = words[2]
            boxes = []
            at = 3
            while at < len(words):
                if words[at] == "RECT":
                    boxes.append(tuple(words[at + 2:at + 4] + words[at + 6:at + 8]))
                    at += 9
                elif words[at] == "POLYGON":
                    end = len(words)
                    boxes.append(tuple(words[at + 1:end]))
                    at = end
                else:
                    at += 1
            return [(layer, ("fill", layer, box)) for box in boxes]
        if words[1] == "VIA":
            cut, metals = self.via_layers(words[2])
            return [(cut, ("fill via", words[2], tuple(words[3:])))]
        raise DefError(f"fill statement {' '.join(words[:3])} not read")


# ----------------------------------------------------------------------------
# One pass over a DEF
# ----------------------------------------------------------------------------
def scan(path, reader, keep=None, summary=True):
    """With summary, a digest of every net's wiring and connections, the
    special net and fill shapes, components, pins and the outline. With keep,
    the shapes of the nets named in it."""
    result = {"nets": {}, "kept": {}, "special": Counter(), "fill": Counter(),
              "components": {}, "pins": {}, "outline": [], "vias": {}}
    wanted = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS") if summary else ("VIAS", "NETS")
    for section, words in statements(path, wanted):
        if section == "HEADER":
            if words and words[0] in ("DIEAREA", "ROW", "UNITS"):
                result["outline"].append(tuple(words))
        elif section == "VIAS":
            reader.add_vias(words)
            result["vias"][words[1]] = tuple(words[2:])
        elif section == "COMPONENTS":
            result["components"][words[1]] = " ".join(words[2:])
        elif section == "PINS":
            result["pins"][words[1]] = " ".join(words[2:])
        elif section == "FILLS":
            result["fill"].update((layer, hash(shape)) for layer, shape in reader.fill(words))
        elif section == "SPECIALNETS":
            pairs, at = connections(words)
            shapes, properties = reader.routing(words, at, special=True)
            result["special"].update((layer, hash(shape)) for layer, shape in shapes)
            result["special"][("connections", hash((words[1], tuple(pairs), tuple(properties))))] += 1
        elif section == "NETS":
            net = words[1]
            pairs, at = connections(words)
            if keep is not None and net in keep:
                shapes, properties = reader.routing(words, at, special=False)
                result["kept"][net] = Counter(shapes)
            if summary:
                result["nets"][net] = (hash(tuple(words[at:])), hash(tuple(sorted(pairs))))
    return result


def main():
    parser = argparse.ArgumentParser(description="compare the routed wiring of two DEFs layer by layer")
    parser.add_argument("start", metavar="START_DEF")
    parser.add_argument("final", metavar="FINAL_DEF")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    layers, kinds, tech_vias = read_tech(args.tech_lef)
    failures = []
    try:
        start_reader = Reader(kinds, dict(tech_vias))
        final_reader = Reader(kinds, dict(tech_vias))
        start = scan(args.start, start_reader)
        final = scan(args.final, final_reader)

        # Nets whose words differ are read again as shapes, on both sides
        suspects = {net for net, digests in final["nets"].items()
                    if start["nets"].get(net, (None,))[0] != digests[0]}
        suspects |= set(start["nets"]) - set(final["nets"])
        final_shapes = scan(args.final, final_reader, keep=suspects, summary=False)["kept"]
        start_shapes = scan(args.start, start_reader, keep=suspects, summary=False)["kept"]
    except (OSError, DefError) as error:
        stop(str(error))
    if not start["nets"] or not final["nets"]:
        stop("a DEF has no routed nets")

    # Signal wiring by layer
    only_start = Counter()
    only_final = Counter()
    touched = defaultdict(set)
    for net in sorted(suspects):
        before = start_shapes.get(net, Counter())
        after = final_shapes.get(net, Counter())
        for (layer, shape), count in (before - after).items():
            only_start[layer] += count
            touched[layer].add(net)
        for (layer, shape), count in (after - before).items():
            only_final[layer] += count
            touched[layer].add(net)

    # Power grid and fill
    power_start = Counter()
    power_final = Counter()
    for (layer, shape), count in (start["special"] - final["special"]).items():
        power_start[layer] += count
    for (layer, shape), count in (final["special"] - start["special"]).items():
        power_final[layer] += count
    fill_start = Counter()
    fill_final = Counter()
    for (layer, shape), count in (start["fill"] - final["fill"]).items():
        fill_start[layer] += count
    for (layer, shape), count in (final["fill"] - start["fill"]).items():
        fill_final[layer] += count

    # Table
    print(f"wiring: start {args.start}")
    print(f"wiring: final {args.final}")
    print(f"{'layer':<8}{'start only':>12}{'final only':>12}{'nets':>8}"
          f"{'power start':>13}{'power final':>13}{'fill start':>12}{'fill final':>12}")
    rows = [layer for layer in layers if re.fullmatch(r"M[1-9]|V[1-8]", layer)
            or any(layer in table for table in (only_start, only_final, power_start, power_final,
                                                fill_start, fill_final))]
    differing = []
    for layer in rows:
        counts = (only_start[layer], only_final[layer], len(touched[layer]),
                  power_start[layer], power_final[layer], fill_start[layer], fill_final[layer])
        print(f"{layer:<8}{counts[0]:>12}{counts[1]:>12}{counts[2]:>8}"
              f"{counts[3]:>13}{counts[4]:>13}{counts[5]:>12}{counts[6]:>12}")
        if any(counts):
            differing.append(layer)
    print(f"wiring: layers that differ: {' '.join(differing) or 'none'}")

    # M8, M9 and the cuts that land on them
    frozen = set()
    for index, layer in enumerate(layers):
        neighbours = set(layers[max(index - 1, 0):index + 2])
        if layer in FROZEN_LAYERS or kinds[layer] == "CUT" and neighbours & FROZEN_LAYERS:
            frozen.add(layer)
    for layer in differing:
        if layer in frozen and (only_start[layer] or only_final[layer] or fill_start[layer] or fill_final[layer]):
            failures.append(f"shapes differ on {layer}, which a metal-only revision keeps")
    if power_start or power_final:
        changed = sorted(set(power_start) | set(power_final))
        failures.append(f"special nets (power grid) differ on {' '.join(changed)}")

    # Connections, components and pins
    new_connections = sum(1 for net, digests in final["nets"].items()
                          if net in start["nets"] and start["nets"][net][1] != digests[1])
    added = set(final["nets"]) - set(start["nets"])
    removed = set(start["nets"]) - set(final["nets"])
    print(f"wiring: nets {len(start['nets'])} and {len(final['nets'])}, {new_connections} with changed "
          f"connections, {len(added)} added, {len(removed)} removed")
    moved = sorted(name for name, words in final["components"].items()
                   if name in start["components"] and start["components"][name] != words)
    new_cells = sorted(set(final["components"]) - set(start["components"]))
    gone_cells = sorted(set(start["components"]) - set(final["components"]))
    fill_cells = sum(1 for name in moved + new_cells + gone_cells
                     if (final["components"].get(name) or start["components"][name]).startswith(FILL_MASTERS))
    print(f"wiring: components {len(start['components'])} and {len(final['components'])}, {len(moved)} changed, "
          f"{len(new_cells)} added, {len(gone_cells)} removed, {fill_cells} of them fill cells")
    for name in (moved + new_cells + gone_cells)[:10]:
        print(f"wiring: component {name}: {start['components'].get(name, '-')} -> "
              f"{final['components'].get(name, '-')}")
    if moved or new_cells or gone_cells:
        failures.append(f"components differ: {len(moved)} changed, {len(new_cells)} added, "
                        f"{len(gone_cells)} removed")
    pins = sorted(name for name in set(start["pins"]) | set(final["pins"])
                  if start["pins"].get(name) != final["pins"].get(name))
    if pins:
        failures.append(f"IO pins differ: {' '.join(pins[:5])}")
    if start["outline"] != final["outline"]:
        failures.append("units, die area or rows differ")
    redefined = sorted(name for name in start["vias"] if name in final["vias"]
                       and start["vias"][name] != final["vias"][name])
    if redefined:
        failures.append(f"via definitions changed: {' '.join(redefined[:5])}")

    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        sys.exit(1)
    print("wiring: PASS")


if __name__ == "__main__":
    main()
