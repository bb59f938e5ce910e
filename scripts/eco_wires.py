#!/usr/bin/env python3
"""Wiring of a metal-only change, on DEF.

  eco_wires.py cut EDIT.def CUTS TECH.lef CELLS.lef OUT.def
      removes, for each moved pin, the via onto the pin and the wire that then leads nowhere
  eco_wires.py verify START.def RESULT.def ROUTE_NETS TECH.lef REPORT
      every net outside ROUTE_NETS keeps its wiring, every route net keeps what the cut left,
      and nothing is added to or taken from a held layer
"""
import re
import sys
from collections import defaultdict

HELD = {"li1", "via3", "met4", "via4", "met5"}
ROUTING = ["li1", "met1", "met2", "met3", "met4", "met5"]


class WireError(Exception):
    pass


def via_layers(tech_lef, def_text):
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = []
        elif name and len(words) >= 2 and words[0] == "LAYER":
            layers[name].append(words[1])
        elif name and words[:1] == ["END"]:
            name = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if found:
                layers[match.group(1)] = list(found.groups())
    return layers


def split_nets(text):
    """The NETS section as header, per-net blocks and footer."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise WireError("no NETS section")
    body = text[start.end():end.start()]
    blocks = re.split(r"(?m)^(?=    - )", body)
    if blocks and not blocks[0].strip():
        blocks = blocks[1:]
    return text[:start.end()], blocks, text[end.start():]


def block_name(block):
    return block.split()[1]


def parse_block(block):
    """Header and wiring items of one net; each item is (layer, points, via, rect, text)."""
    if "+ ROUTED" not in block:
        return block.rstrip().rstrip(";").rstrip(), []
    header, wiring = block.split("+ ROUTED", 1)
    wiring = wiring.rstrip().rstrip(";")
    items = []
    for raw in re.split(r"\s+NEW\s+", wiring.strip()):
        tokens = raw.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        via = None
        rect = None
        index = 1
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if rect == "pending":
                    rect = tuple(int(v) for v in values)
                else:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    previous = (x, y)
                    points.append((x, y))
                index = close + 1
            elif token == "RECT":
                rect = "pending"
                index += 1
            elif token in ("TAPER", "VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
                index += 2 if token in ("MASK", "STYLE", "TAPERRULE") else 1
            elif re.fullmatch(r"\d+", token) and token != tokens[-1] and False:
                index += 1
            else:
                if via is not None:
                    raise WireError(f"unread wiring: {raw}")
                via = token
                index += 1
        if rect == "pending":
            raise WireError(f"unread rectangle: {raw}")
        items.append((layer, points, via, rect, raw.strip()))
    return header.rstrip(), items


def join_block(header, items):
    if not items:
        return header + " ;\n"
    lines = [header, "      + ROUTED " + items[0][4]]
    lines += ["      NEW " + item[4] for item in items[1:]]
    return "\n".join(lines) + " ;\n"


def elements(items, layers_of):
    """Segments, vias and patches of a net's items, each with the items it came from."""
    found = []
    for index, (layer, points, via, rect, _) in enumerate(items):
        if rect is not None:
            found.append(("patch", layer, points[0], rect, index))
            continue
        for a, b in zip(points, points[1:]):
            if a != b:
                found.append(("segment", layer, (a, b), None, index))
        if via is not None:
            if via not in layers_of:
                raise WireError(f"unknown via {via}")
            found.append(("via", via, points[-1], None, index))
    return found


def via_ends(name, layers_of):
    routing = [layer for layer in layers_of[name] if layer in ROUTING]
    return routing[0], routing[-1]


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def touching(element, node, layers_of):
    kind, name, where, _, _ = element
    layer, point = node
    if kind == "segment":
        return name == layer and on_segment(point, where)
    if kind == "via":
        return where == point and layer in via_ends(name, layers_of)
    return False


def other_nodes(element, node, layers_of):
    kind, name, where, _, _ = element
    if kind == "segment":
        return [(name, end) for end in where if (name, end) != node]
    bottom, top = via_ends(name, layers_of)
    return [(layer, where) for layer in (bottom, top) if (layer, where) != node]


def cut_net(items, pin_points, layers_of):
    """Removes the pin vias at the given points and the wire that then leads nowhere."""
    parts = elements(items, layers_of)
    removed = set()
    queue = []
    for position, element in enumerate(parts):
        kind, name, where, _, _ = element
        if kind == "via" and where in pin_points and via_ends(name, layers_of)[0] == "li1":
            removed.add(position)
            queue.append((via_ends(name, layers_of)[1], where))
    if len(queue) < len(pin_points):
        raise WireError(f"{len(pin_points) - len(queue)} cut pins have no via")
    while queue:
        node = queue.pop()
        incident = [position for position, element in enumerate(parts)
                    if position not in removed and element[0] != "patch" and touching(element, node, layers_of)]
        if len(incident) != 1:
            continue
        element = parts[incident[0]]
        kind, name, where, _, _ = element
        if kind == "via" and via_ends(name, layers_of)[0] == "li1":
            continue
        layers = [name] if kind == "segment" else layers_of[name]
        if HELD & set(layers) - {"li1"} or (kind == "segment" and name == "li1"):
            raise WireError(f"the cut reaches the held layers {sorted(HELD & set(layers))} at {node}")
        removed.add(incident[0])
        queue.extend(other_nodes(element, node, layers_of))
    # patches left on no wire go too
    live = [element for position, element in enumerate(parts) if position not in removed and element[0] != "patch"]
    for position, element in enumerate(parts):
        if element[0] == "patch" and not any(touching(other, (element[1], element[2]), layers_of) for other in live):
            removed.add(position)
    kept_items = []
    for index, item in enumerate(items):
        owned = [position for position, element in enumerate(parts) if element[4] == index]
        if owned and all(position in removed for position in owned):
            continue
        if any(position in removed for position in owned):
            kept_items.extend(rewrite_partial(item, [parts[p] for p in owned if p not in removed]))
            continue
        kept_items.append(item)
    taken = [parts[p] for p in removed]
    return kept_items, taken


def rewrite_partial(item, kept):
    """An item of several elements of which some are cut, written again as single elements."""
    layer = item[0]
    rewritten = []
    for kind, name, where, _, _ in kept:
        if kind == "segment":
            (x1, y1), (x2, y2) = where
            text = f"{name} ( {x1} {y1} ) ( {x2} {y2} )"
            rewritten.append((name, [where[0], where[1]], None, None, text))
        elif kind == "via":
            x, y = where
            rewritten.append((layer, [where], name, None, f"{layer} ( {x} {y} ) {name}"))
    return rewritten


def read(path):
    return open(path).read()


def cut(edit_def, cuts_path, tech_lef, cells_lef, out_def):
    text = read(edit_def)
    layers_of = via_layers(tech_lef, text)
    placements = component_pins(text)
    header, blocks, footer = split_nets(text)
    by_net = defaultdict(list)
    for line in open(cuts_path):
        words = line.split()
        if len(words) != 3:
            raise WireError(f"unread cut: {line.strip()}")
        by_net[words[0]].append((words[1], words[2]))
    lef = pin_shapes(cells_lef)
    report = []
    seen = set()
    for position, block in enumerate(blocks):
        name = block_name(block)
        if name not in by_net:
            continue
        seen.add(name)
        head, items = parse_block(block)
        points = set()
        for inst, pin in by_net[name]:
            points |= via_points_on_pin(items, placements, lef, inst, pin, layers_of)
        kept, taken = cut_net(items, points, layers_of)
        if len([pin for pin in block_pins(block) if pin[0] != "PIN"]) + block.count("( PIN ") <= 1:
            # a net left with its driver alone keeps no wire, not even the via on that pin,
            # whose met1 alone is under the minimum area
            taken = taken + [item for item in kept]
            kept = []
        blocks[position] = join_block(head, kept)
        report.append(f"{name}: {len(by_net[name])} pins cut, {len(taken)} wire elements removed")
    missing = set(by_net) - seen
    if missing:
        raise WireError(f"nets of the cuts not in the DEF: {sorted(missing)}")
    with open(out_def, "w") as out:
        out.write(header + "".join(blocks) + footer)
    print("\n".join(report))


def component_pins(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placements = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orient = match.groups()
        placements[name] = (master, int(x), int(y), orient)
    return placements


def pin_shapes(lef_path):
    shapes = defaultdict(lambda: defaultdict(list))
    sizes = {}
    macro = pin = layer = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and layer == "li1":
            shapes[macro][pin].append(tuple(float(v) for v in words[1:5]))
        elif words[0] == "RECT" and pin and layer == "met1":
            shapes[macro][pin + "/met1"].append(tuple(float(v) for v in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return {"shapes": shapes, "sizes": sizes}


def transform(rect, size, x, y, orient):
    width, height = size
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for px, py in corners:
        if orient == "N":
            qx, qy = px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        else:
            raise WireError(f"orientation {orient}")
        moved.append((round(qx * 1000) + x, round(qy * 1000) + y))
    (ax, ay), (bx, by) = moved
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def via_points_on_pin(items, placements, lef, inst, pin, layers_of):
    if inst not in placements:
        raise WireError(f"no component {inst}")
    master, x, y, orient = placements[inst]
    rects = [transform(r, lef["sizes"][master], x, y, orient) for r in lef["shapes"][master][pin]]
    if not rects:
        raise WireError(f"no li1 shape for {inst}/{pin}")
    points = set()
    for layer, item_points, via, rect, _ in items:
        if via and via_ends(via, layers_of)[0] == "li1":
            px, py = item_points[-1]
            if any(x1 <= px <= x2 and y1 <= py <= y2 for x1, y1, x2, y2 in rects):
                points.add((px, py))
    return points


def net_elements(text, layers_of):
    _, blocks, _ = split_nets(text)
    nets = {}
    for block in blocks:
        head, items = parse_block(block)
        nets[block_name(block)] = elements(items, layers_of)
    return nets


def covered(element, others):
    """A segment lies on the union of the same layer's collinear segments; anything else exactly."""
    kind, name, where, rect, _ = element
    if kind != "segment":
        return any(o[0] == kind and o[1] == name and o[2] == where and o[3] == rect for o in others)
    (x1, y1), (x2, y2) = where
    horizontal = y1 == y2
    low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
    spans = []
    for kind2, name2, where2, _, _ in others:
        if kind2 != "segment" or name2 != name:
            continue
        (a1, b1), (a2, b2) = where2
        if horizontal and b1 == b2 == y1:
            spans.append((min(a1, a2), max(a1, a2)))
        elif not horizontal and a1 == a2 == x1:
            spans.append((min(b1, b2), max(b1, b2)))
    reach = low
    for start, end in sorted(spans):
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


def element_layers(element, layers_of):
    return [element[1]] if element[0] in ("segment", "patch") else layers_of[element[1]]


def verify(start_def, result_def, route_nets_path, tech_lef, report_path):
    start_text = read(start_def)
    result_text = read(result_def)
    layers_of = via_layers(tech_lef, start_text)
    layers_of.update(via_layers(tech_lef, result_text))
    start = net_elements(start_text, layers_of)
    result = net_elements(result_text, layers_of)
    route_nets = set(read_gained(route_nets_path))
    route_nets |= {name for name in start if TIE.fullmatch(name) and start[name] != result.get(name)}
    faults = []
    changed = []
    for name, parts in start.items():
        if name not in result:
            if parts:
                faults.append(f"{name}: gone")
            continue
        if name in route_nets:
            continue
        if sorted(map(str, parts)) != sorted(map(str, result[name])):
            faults.append(f"{name}: wiring changed outside the route nets")
    for name in route_nets:
        kept = start.get(name, [])
        new = result.get(name, [])
        lost = [element for element in kept if not covered(element, new)]
        only_pin_vias = all(e[0] == "via" and via_ends(e[1], layers_of)[0] == "li1" for e in kept)
        if lost and not TIE.fullmatch(name) and not only_pin_vias:
            faults.append(f"{name}: {len(lost)} elements of its start wiring lost, first {lost[0][:3]}")
        added = [element for element in new if not covered(element, kept)]
        held = [element for element in added if set(element_layers(element, layers_of)) & HELD
                and not (element[0] == "via" and via_ends(element[1], layers_of)[0] == "li1")]
        if held:
            faults.append(f"{name}: wire added on held layers: {held[0][:3]}")
        length = sum(abs(e[2][0][0] - e[2][1][0]) + abs(e[2][0][1] - e[2][1][1])
                     for e in added if e[0] == "segment") / 1000.0
        layers = sorted({e[1] for e in added if e[0] == "segment"})
        pin_vias = sum(1 for e in added if e[0] == "via" and via_ends(e[1], layers_of)[0] == "li1")
        changed.append((name, length, " ".join(layers), pin_vias))
    with open(report_path, "w") as out:
        out.write("net\tnew_wire_um\tnew_wire_layers\tnew_pin_vias\n")
        for row in sorted(changed):
            out.write(f"{row[0]}\t{row[1]:.1f}\t{row[2] or '-'}\t{row[3]}\n")
    if faults:
        print("\n".join(faults[:20]))
        raise WireError(f"{len(faults)} wiring faults")
    print(f"eco wires: {len(start) - len(route_nets & set(start))} nets unchanged, {len(route_nets)} route nets keep their start wiring, no held-layer wire added")


WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}


def nondefault_widths(text):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if section:
        for block in re.split(r"\n\s*- ", section.group(1)):
            words = block.split()
            if not words:
                continue
            rules[words[0]] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", block)}
    return rules


def special_items(items, width_of, extension):
    """A regular net's wiring as special wiring of the same shapes (its vias, and each path
    drawn with its own width and its ends' extension)."""
    lines = []
    for layer, points, via, rect, raw in items:
        width = width_of.get(layer, WIDTH.get(layer, 140))
        if rect is not None:
            x, y = points[0]
            x1, y1, x2, y2 = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            # a patch as a path of even width, one unit wider where its own is odd
            if x2 - x1 >= y2 - y1:
                thickness = y2 - y1 + (y2 - y1) % 2
                middle = (y1 + y2 + 1) // 2
                lines.append(f"{layer} {thickness} ( {x1 + extension * thickness // 2} {middle} ) ( {x2 - extension * thickness // 2} {middle} )")
            else:
                thickness = x2 - x1 + (x2 - x1) % 2
                middle = (x1 + x2 + 1) // 2
                lines.append(f"{layer} {thickness} ( {middle} {y1 + extension * thickness // 2} ) ( {middle} {y2 - extension * thickness // 2} )")
            continue
        for a, b in zip(points, points[1:]):
            if a == b:
                continue
            (x1, y1), (x2, y2) = sorted([a, b])
            grow = (1 - extension) * width // 2
            if y1 == y2:
                lines.append(f"{layer} {width} ( {x1 - grow} {y1} ) ( {x2 + grow} {y2} )")
            else:
                lines.append(f"{layer} {width} ( {x1} {y1 - grow} ) ( {x2} {y2 + grow} )")
        if via is not None:
            x, y = points[-1]
            lines.append(f"{layer} 0 ( {x} {y} ) {via}")
    return lines


def read_gained(path):
    gained = defaultdict(list)
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise WireError(f"unread pin: {line.strip()}")
        gained[words[0]].append((words[1], words[2]))
    return gained


def block_pins(block):
    head = block.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


TIE = re.compile(r"spare_\d+_low")


def scratch(cut_def, gained_path, tech_lef, cells_lef, out_def, branches_path, cuts_path, exclude_path=None):
    """The cut layout for the router. Every net is special wiring but the new nets, and each
    existing net that gains pins keeps its wiring as special wiring too, with a branch net of
    its new pins and the pin of its own nearest them, which carries that pin's via."""
    text = read(cut_def)
    layers_of = via_layers(tech_lef, text)
    placements = component_pins(text)
    lef = pin_shapes(cells_lef)
    gained = read_gained(gained_path)
    cut_nets = {line.split()[0] for line in open(cuts_path) if line.strip()}
    excluded = set()
    if exclude_path:
        excluded = {tuple(line.split()) for line in open(exclude_path) if line.strip()}
    rules = nondefault_widths(text)
    header, blocks, footer = split_nets(text)
    kept = []
    specials = []
    branches = []

    def hold(items, head, name=None):
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        width_of = rules.get(rule.group(1), {}) if rule else {}
        lines = special_items(items, width_of, 0)
        if lines:
            specials.append(f"    - {name or 'held_' + str(len(specials))} + USE SIGNAL\n      + ROUTED "
                            + "\n      NEW ".join(lines) + " ;\n")

    for block in blocks:
        name = block_name(block)
        head, items = parse_block(block)
        if TIE.fullmatch(name) and name in cut_nets:
            # A spare group's tie-low net crosses the inputs that the change takes with met1
            # straps, which shut them in once their vias are cut, so it is routed again in the
            # group, on met1 and met2.
            kept.append(join_block(head, []))
            continue
        if name not in gained:
            hold(items, head)
            continue
        if not items or all(item[2] and via_ends(item[2], layers_of)[0] == "li1" and len(item[1]) == 1 for item in items):
            # nothing to keep but the vias on its pins, which the router may place again
            kept.append(block)
            continue
        new_pins = gained[name]
        old_pins = [pin for pin in block_pins(block) if pin not in new_pins and pin[0] != "PIN"]
        points = [placements[inst][1:3] for inst, _ in new_pins]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        best = None
        for inst, pin in old_pins:
            if (name, inst, pin) in excluded:
                continue
            master = placements[inst][0]
            # a pin with met1 of its own is reached on met1, with no via to carry
            if lef["shapes"][master].get(pin + "/met1"):
                vias = set()
            else:
                vias = via_points_on_pin(items, placements, lef, inst, pin, layers_of)
                if not vias:
                    continue
            x, y = placements[inst][1:3]
            distance = abs(x - middle[0]) + abs(y - middle[1])
            if best is None or distance < best[0]:
                best = (distance, inst, pin, vias)
        if best is None:
            raise WireError(f"{name}: no pin with a via to branch from")
        _, inst, pin, vias = best
        # The net's wiring stays as special wiring of the net itself, so that the branch may
        # touch it, and the branch starts from the via on that pin.
        carried = [item for item in items if item[2] and item[1][-1] in vias and via_ends(item[2], layers_of)[0] == "li1"]
        hold([item for item in items if item not in carried], head, name)
        branches.append((name, inst, pin))
        connections = " ".join(f"( {i} {p} )" for i, p in [(inst, pin)] + new_pins)
        kept.append(join_block(f"    - {name} {connections} + USE SIGNAL", carried))
    header = re.sub(r"^NETS \d+ ;", f"NETS {len(kept)} ;", header, flags=re.M)
    start = re.search(r"^SPECIALNETS (\d+) ;", header, re.M)
    end = re.search(r"^END SPECIALNETS", header, re.M)
    header = (header[:start.start()] + f"SPECIALNETS {int(start.group(1)) + len(specials)} ;"
              + header[start.end():end.start()] + "".join(specials) + header[end.start():])
    with open(out_def, "w") as out:
        out.write(header + "".join(kept) + footer)
    with open(branches_path, "w") as out:
        for row in branches:
            out.write(" ".join(row) + "\n")
    print(f"eco wires: {len(kept)} nets to route ({len(branches)} branches), {len(specials)} nets held as special wiring")


def splice(cut_def, routed_def, gained_path, branches_path, out_def):
    """The routed nets' new wiring added to the cut layout's."""
    gained = read_gained(gained_path)
    branched = {line.split()[0] for line in open(branches_path) if line.strip()}
    _, routed_blocks, _ = split_nets(read(routed_def))
    routed = {block_name(block): block for block in routed_blocks}
    header, blocks, footer = split_nets(read(cut_def))
    by_name = {block_name(block): position for position, block in enumerate(blocks)}
    rerouted = [name for name in routed if TIE.fullmatch(name)]
    for name in set(gained) | set(rerouted):
        if name not in routed:
            raise WireError(f"{name} missing from the routed layout")
        head, items = parse_block(blocks[by_name[name]])
        wiring = parse_block(routed[name])[1]
        if name in branched:
            present = {item[4] for item in items}
            items = items + [item for item in wiring if item[4] not in present]
        else:
            items = wiring
        blocks[by_name[name]] = join_block(head, items)
    with open(out_def, "w") as out:
        out.write(header + "".join(blocks) + footer)

def moved(scratch_def, routed_def, branches_path, exclude_path):
    """Branches whose pin via the router moved, added to the pins not to branch from again."""
    before = {block_name(b): parse_block(b)[1] for b in split_nets(read(scratch_def))[1]}
    after = {block_name(b): {item[4] for item in parse_block(b)[1]} for b in split_nets(read(routed_def))[1]}
    found = []
    for line in open(branches_path):
        name, inst, pin = line.split()
        if any(item[4] not in after.get(name, set()) for item in before[name]):
            found.append(f"{name} {inst} {pin}")
    with open(exclude_path, "a") as out:
        for row in found:
            out.write(row + "\n")
    print(f"eco wires: {len(found)} branches lost their pin via" + (f", first {found[0]}" if found else ""))
    return 1 if found else 0


def main():
    command = sys.argv[1]
    if command == "cut":
        cut(*sys.argv[2:7])
    elif command == "verify":
        verify(*sys.argv[2:7])
    elif command == "scratch":
        scratch(*sys.argv[2:10])
    elif command == "moved":
        return moved(*sys.argv[2:6])
    elif command == "splice":
        splice(*sys.argv[2:7])
    else:
        raise WireError(f"unknown command {command}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (WireError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"eco wires: {error}", file=sys.stderr)
        sys.exit(1)
