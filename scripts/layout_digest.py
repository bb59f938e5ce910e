#!/usr/bin/env python3
"""Digest of a layout's base layers and held metal, read from its DEF.

usage: layout_digest.py write FINAL.def DIGEST [--revision NAME]
       layout_digest.py check START.def DIGEST
       layout_digest.py compare START.def RESULT.def

check and compare exit 0 when every section matches, 1 when a section differs
and 2 when an input is missing or cannot be read.
"""

import base64
import collections
import hashlib
import os
import struct
import sys

TECH_LEF = os.environ.get("TECH_LEF", "/opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")
HELD = ("li1", "via3", "met4", "via4", "met5")
SECTIONS = ("outline", "rows", "components", "pins") + HELD
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED = {"BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES"}
READ = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
SHOWN = 5

# three tables of 16 cells, which name about ten differing items of a section
TABLE = 16
CELLS = 3 * TABLE
CELL = struct.Struct(">iQQI")


class InputError(Exception):
    pass


def read_tech(path):
    kinds, widths, vias = {}, {}, {}
    block = None
    try:
        lef = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with lef:
        for line in lef:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block = (words[0], words[1])
                    if words[0] == "VIA":
                        vias[words[1]] = []
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = (words[0], words[0])
                continue
            kind, name = block
            if words == ["END", name]:
                block = None
            elif kind == "LAYER" and words[0] == "TYPE":
                kinds[name] = words[1]
            elif kind == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and name not in widths:
                widths[name] = float(words[1])
            elif kind == "VIA" and words[0] == "LAYER":
                vias[name].append(words[1])
    if not vias or not widths:
        raise InputError(f"{path}: no layers or vias")
    return kinds, widths, vias


def integer(word, where):
    try:
        return int(word)
    except ValueError:
        raise InputError(f"{where}: {word} where a number belongs")


class Layout:
    def __init__(self, path, tech):
        self.path = path
        self.kinds, tech_widths, tech_vias = tech
        self.design = None
        self.units = None
        self.tech_widths = tech_widths
        self.via_layers = {name: layers for name, layers in tech_vias.items()}
        self.via_definitions = {}
        self.rules = {}
        self.items = {name: [] for name in SECTIONS}
        self.held = {name: self.items[name] for name in HELD}
        self.used_vias = {name: set() for name in HELD}
        self.wires = []
        self.read()
        self.merge_wires()
        for name in HELD:
            for via in sorted(self.used_vias[name] & self.via_definitions.keys()):
                self.items[name].append((via, f"definition {via} {self.via_definitions[via]}"))
        for name in SECTIONS:
            if not self.items[name]:
                raise InputError(f"{path}: section {name} is empty")

    def merge_wires(self):
        # collinear wires that touch are joined, so that a path split or joined at a point of
        # its own, or written in another order, gives the same items
        spans = collections.defaultdict(list)
        for name, label, layer, width, first, second, suffix in self.wires:
            (x1, y1, end1), (x2, y2, end2) = first, second
            if end1 or end2 or first == second or (x1 != x2 and y1 != y2):
                self.write_wire(name, label, layer, width, first, second, suffix)
            elif y1 == y2:
                spans[(name, label, layer, width, suffix, "x", y1)].append((x1, x2))
            else:
                spans[(name, label, layer, width, suffix, "y", x1)].append((y1, y2))
        for (name, label, layer, width, suffix, axis, level), pieces in spans.items():
            pieces.sort()
            merged = [list(pieces[0])]
            for start, end in pieces[1:]:
                if start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], end)
                else:
                    merged.append([start, end])
            for start, end in merged:
                if axis == "x":
                    self.write_wire(name, label, layer, width, (start, level, ""), (end, level, ""), suffix)
                else:
                    self.write_wire(name, label, layer, width, (level, start, ""), (level, end, ""), suffix)
        self.wires = []

    def write_wire(self, name, label, layer, width, first, second, suffix):
        self.held[layer].append((name, f"{label} wire {layer} {width} {first[0]} {first[1]}{first[2]}"
                                       f" {second[0]} {second[1]}{second[2]}{suffix}"))

    def read(self):
        section = None
        skipping = None
        statement = []
        ended = False
        try:
            stream = open(self.path)
        except OSError as error:
            raise InputError(f"{self.path}: {error.strerror}")
        with stream:
            for number, line in enumerate(stream, 1):
                if "#" in line:
                    line = line.split("#", 1)[0]
                if ";" in line:
                    line = line.replace(";", " ; ")
                words = line.split()
                if not words:
                    continue
                if skipping:
                    if words == skipping:
                        skipping = None
                    continue
                if ended:
                    raise InputError(f"{self.path}:{number}: text after END DESIGN")
                if not statement:
                    if words[0] == "END":
                        if section and words[1:] == [section]:
                            if statements != expected:
                                raise InputError(f"{self.path}:{number}: {statements} statements in {section}, {expected} declared")
                            section = None
                        elif words[1:] == ["DESIGN"] and section is None:
                            ended = True
                        else:
                            raise InputError(f"{self.path}:{number}: unexpected {line.strip()}")
                        continue
                    if section is None and words[0] in SKIPPED:
                        skipping = ["END", words[0]]
                        continue
                    if section is None and words[0] == "BEGINEXT":
                        skipping = ["ENDEXT"]
                        continue
                    if section is None and words[0] in ("FILLS", "SLOTS"):
                        raise InputError(f"{self.path}:{number}: {words[0]} carry mask shapes, which are not read")
                if section and '"' in line:
                    raise InputError(f"{self.path}:{number}: quoted text in {section}")
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                where = f"{self.path}:{number}"
                if section is None:
                    section = self.top_statement(statement, where)
                    if section:
                        expected, statements = integer(statement[1], where), 0
                else:
                    if statement[0] != "-":
                        raise InputError(f"{where}: unparsed statement in {section}")
                    self.section_statement(section, statement, where)
                    statements += 1
                statement = []
        if not ended:
            raise InputError(f"{self.path}: no END DESIGN")
        if self.design is None or self.units is None:
            raise InputError(f"{self.path}: no DESIGN or UNITS")

    def top_statement(self, words, where):
        keyword = words[0]
        if keyword in READ:
            return keyword
        if keyword == "DESIGN":
            self.design = words[1]
        elif keyword == "UNITS":
            self.units = integer(words[3], where)
        elif keyword == "DIEAREA":
            points = [integer(word, where) for word in words[1:-1] if word not in "()"]
            self.items["outline"].append(("DIEAREA", " ".join(map(str, points))))
        elif keyword == "ROW":
            self.items["rows"].append((words[1], " ".join(words[1:-1])))
        return None

    def section_statement(self, section, words, where):
        try:
            if section == "COMPONENTS":
                self.component(words, where)
            elif section == "PINS":
                self.pin(words, where)
            elif section == "VIAS":
                self.via(words, where)
            elif section == "NONDEFAULTRULES":
                self.rule(words, where)
            elif section == "SPECIALNETS":
                self.net(words, where, special=True)
            else:
                self.net(words, where, special=False)
        except IndexError:
            raise InputError(f"{where}: statement ends early in {section}")
        except ValueError:
            raise InputError(f"{where}: unreadable statement in {section}")

    def component(self, words, where):
        name, master = words[1], words[2]
        placement = "UNPLACED"
        i = 3
        while words[i] != ";":
            keyword = words[i + 1] if words[i] == "+" else None
            if keyword in ("PLACED", "FIXED", "COVER"):
                if words[i + 2] != "(" or words[i + 5] != ")" or words[i + 6] not in ORIENTS:
                    raise InputError(f"{where}: component {name}: unparsed placement")
                x, y = int(words[i + 3]), int(words[i + 4])
                placement = f"{keyword} {x} {y} {words[i + 6]}"
                i += 7
            elif keyword == "UNPLACED":
                i += 2
            elif keyword in ("SOURCE", "WEIGHT"):
                i += 3
            else:
                raise InputError(f"{where}: component {name}: unparsed {words[i]} {keyword or ''}")
        self.items["components"].append((name, f"{name} {master} {placement}"))

    def pin(self, words, where):
        name = words[1]
        attributes, ports = [], []
        port = None
        i = 2
        while words[i] != ";":
            keyword = words[i + 1] if words[i] == "+" else None
            if keyword == "NET":
                # the net name is connectivity, which a metal change may alter
                i += 3
            elif keyword == "SPECIAL":
                attributes.append(keyword)
                i += 2
            elif keyword in ("DIRECTION", "USE"):
                attributes.append(f"{keyword} {words[i + 2]}")
                i += 3
            elif keyword == "PORT" or (keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER") and port is None):
                port = {"shapes": [], "placement": "UNPLACED"}
                ports.append(port)
                if keyword == "PORT":
                    i += 2
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                end = i + 2
                while words[end] not in ("+", ";"):
                    end += 1
                port["shapes"].append(" ".join(words[i + 1:end]))
                i = end
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if words[i + 2] != "(" or words[i + 5] != ")" or words[i + 6] not in ORIENTS:
                    raise InputError(f"{where}: pin {name}: unparsed placement")
                x, y = int(words[i + 3]), int(words[i + 4])
                port["placement"] = f"{keyword} {x} {y} {words[i + 6]}"
                i += 7
            else:
                raise InputError(f"{where}: pin {name}: unparsed {words[i]} {keyword or ''}")
        described = sorted(f"{port['placement']}: {', '.join(sorted(port['shapes']))}" for port in ports)
        self.items["pins"].append((name, f"{name} {' '.join(attributes)} | {' | '.join(described)}"))

    def via(self, words, where):
        name = words[1]
        layers = []
        for i, word in enumerate(words):
            if word == "LAYERS" and words[i - 1] == "+":
                layers.extend(words[i + 1:i + 4])
            elif word in ("RECT", "POLYGON") and words[i - 1] == "+":
                layers.append(words[i + 1])
        if not layers or any(layer not in self.kinds for layer in layers):
            raise InputError(f"{where}: via {name}: no known layers")
        self.via_layers[name] = list(dict.fromkeys(layers))
        self.via_definitions[name] = " ".join(words[2:-1])

    def rule(self, words, where):
        widths = {}
        i = 2
        while words[i] != ";":
            if words[i] != "+":
                raise InputError(f"{where}: rule {words[1]}: unparsed {words[i]}")
            if words[i + 1] == "LAYER":
                layer = words[i + 2]
                i += 3
                width = None
                while words[i] not in ("+", ";"):
                    if words[i] == "WIDTH":
                        width = str(int(words[i + 1]))
                    elif words[i] == "WIREEXT":
                        width = f"{width} WIREEXT {int(words[i + 1])}"
                    elif words[i] not in ("SPACING", "DIAGWIDTH"):
                        raise InputError(f"{where}: rule {words[1]}: unparsed {words[i]}")
                    i += 2
                if width is None:
                    raise InputError(f"{where}: rule {words[1]}: no width on {layer}")
                widths[layer] = width
            else:
                i += 2
                while words[i] not in ("+", ";"):
                    i += 1
        self.rules[words[1]] = widths

    def default_width(self, layer, where):
        if layer not in self.tech_widths:
            raise InputError(f"{where}: no default width for {layer}")
        return str(round(self.tech_widths[layer] * self.units))

    def net(self, words, where, special):
        name = words[1]
        label = f"{name} special" if special else name
        i = 2
        while words[i] == "(":
            i = words.index(")", i) + 1
        rule = {}
        if not special and "NONDEFAULTRULE" in words:
            rule_name = words[words.index("NONDEFAULTRULE") + 1]
            if rule_name not in self.rules:
                raise InputError(f"{where}: net {name}: rule {rule_name} is not in the DEF")
            rule = self.rules[rule_name]
        while words[i] != ";":
            keyword = words[i + 1] if words[i] == "+" else None
            if keyword in ("ROUTED", "FIXED", "COVER") or (keyword == "NOSHIELD" and not special):
                i = self.wiring(words, i + 2, name, label, rule, special, where)
            elif keyword == "SHIELD" and special:
                i = self.wiring(words, i + 3, name, label, rule, special, where)
            elif keyword in ("USE", "SOURCE", "WEIGHT") or (keyword == "NONDEFAULTRULE" and not special):
                i += 3
            elif keyword == "VOLTAGE" and special:
                i += 3
            else:
                raise InputError(f"{where}: net {name}: unparsed {words[i]} {keyword or ''}")

    def wiring(self, words, i, name, label, rule, special, where):
        while True:
            layer = words[i]
            if layer not in self.kinds:
                raise InputError(f"{where}: net {name}: unknown layer {layer}")
            tail = ""
            if special:
                width = int(words[i + 1])
                i += 2
                while words[i] == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    tail += f" {words[i + 1]} {words[i + 2]}"
                    i += 3
                widths = lambda each: width
            else:
                i += 1
                widths = lambda each: rule.get(each) or self.default_width(each, where)
                if words[i] == "TAPER":
                    widths = lambda each: self.default_width(each, where)
                    i += 1
                elif words[i] == "TAPERRULE":
                    taper = self.rules.get(words[i + 1])
                    if taper is None:
                        raise InputError(f"{where}: net {name}: rule {words[i + 1]} is not in the DEF")
                    widths = lambda each: taper.get(each) or self.default_width(each, where)
                    i += 2
                if words[i] == "STYLE":
                    tail = f" STYLE {words[i + 1]}"
                    i += 2
            i = self.route(words, i, name, label, layer, widths, tail, special, where)
            if words[i] != "NEW":
                return i
            i += 1

    def route(self, words, i, name, label, layer, widths, tail, special, where):
        held = self.held
        point = None
        mask = ""
        virtual = False
        drawn = False
        while True:
            word = words[i]
            if word == "(":
                if words[i + 3] == ")":
                    extension, end = "", i + 3
                elif words[i + 4] == ")":
                    extension, end = f" {int(words[i + 3])}", i + 4
                else:
                    raise InputError(f"{where}: net {name}: unparsed point")
                if point is None and "*" in (words[i + 1], words[i + 2]):
                    raise InputError(f"{where}: net {name}: path starts with *")
                x = point[0] if words[i + 1] == "*" else int(words[i + 1])
                y = point[1] if words[i + 2] == "*" else int(words[i + 2])
                if point is not None and not virtual:
                    if layer in held:
                        first, second = sorted((point, (x, y, extension)))
                        self.wires.append((name, label, layer, widths(layer), first, second, mask + tail))
                    drawn = True
                point = (x, y, extension)
                mask = ""
                virtual = False
                i = end + 1
            elif word == "MASK":
                mask = f" MASK {words[i + 1]}"
                i += 2
            elif word == "VIRTUAL" and not special:
                virtual = True
                i += 1
            elif word == "RECT" and not special:
                if point is None or words[i + 1] != "(" or words[i + 6] != ")":
                    raise InputError(f"{where}: net {name}: unparsed RECT")
                box = [int(each) for each in words[i + 2:i + 6]]
                if layer in held:
                    held[layer].append((name, f"{label} rect {layer} {point[0] + box[0]} {point[1] + box[1]}"
                                              f" {point[0] + box[2]} {point[1] + box[3]}{mask}"))
                drawn = True
                mask = ""
                i += 7
            elif word in ("NEW", ";", "+"):
                break
            else:
                layers = self.via_layers.get(word)
                if layers is None or point is None:
                    raise InputError(f"{where}: net {name}: unparsed {word}")
                suffix = ""
                if not special and words[i + 1] in ORIENTS:
                    suffix = f" {words[i + 1]}"
                    i += 1
                if special and words[i + 1] == "DO":
                    suffix = " " + " ".join(words[i + 1:i + 8])
                    i += 6
                for each in layers:
                    if each in held:
                        held[each].append((name, f"{label} via {word} {point[0]} {point[1]}{suffix}{mask}{tail}"))
                        self.used_vias[each].add(word)
                routing = [each for each in layers if self.kinds.get(each) == "ROUTING"]
                if len(routing) != 2 or layer not in routing:
                    raise InputError(f"{where}: net {name}: via {word} does not land on {layer}")
                layer = routing[1] if layer == routing[0] else routing[0]
                drawn = True
                mask = ""
                i += 1
        if point is not None and not drawn and layer in held:
            held[layer].append((name, f"{label} point {layer} {point[0]} {point[1]}{point[2]}"))
        return i


def mix(value):
    return ((value * 0x9E3779B97F4A7C15) >> 32) & 0xFFFFFFFF


def positions(value):
    return [table * TABLE + (value >> (16 * table)) % TABLE for table in range(3)]


def short_hash(text):
    return int.from_bytes(hashlib.blake2b(text.encode(), digest_size=8).digest(), "big")


class Sketch:
    # an invertible lookup table of the items, so that a check can name a few changed items
    # without the DEF that the digest was written from
    def __init__(self, items=(), text=None):
        self.count, self.key, self.value, self.check = [0] * CELLS, [0] * CELLS, [0] * CELLS, [0] * CELLS
        if text is not None:
            data = base64.b64decode(text, validate=True)
            if len(data) != CELLS * CELL.size:
                raise ValueError("sketch size")
            for cell, fields in enumerate(CELL.iter_unpack(data)):
                self.count[cell], self.key[cell], self.value[cell], self.check[cell] = fields
        keys = {}
        count, keysum, valuesum, checksum = self.count, self.key, self.value, self.check
        for key, item in items:
            if key not in keys:
                keys[key] = short_hash(key)
            value = short_hash(item)
            check = ((value * 0x9E3779B97F4A7C15) >> 32) & 0xFFFFFFFF
            for cell in (value % TABLE, TABLE + (value >> 16) % TABLE, 2 * TABLE + (value >> 32) % TABLE):
                count[cell] += 1
                keysum[cell] ^= keys[key]
                valuesum[cell] ^= value
                checksum[cell] ^= check

    def toggle(self, sign, key, value):
        check = mix(value)
        for cell in positions(value):
            self.count[cell] += sign
            self.key[cell] ^= key
            self.value[cell] ^= value
            self.check[cell] ^= check

    def text(self):
        cells = zip(self.count, self.key, self.value, self.check)
        return base64.b64encode(b"".join(CELL.pack(*fields) for fields in cells)).decode()

    def difference(self, other):
        # entries of (sign, key hash, item hash): +1 only in self, -1 only in other
        result = Sketch()
        for cell in range(CELLS):
            result.count[cell] = self.count[cell] - other.count[cell]
            result.key[cell] = self.key[cell] ^ other.key[cell]
            result.value[cell] = self.value[cell] ^ other.value[cell]
            result.check[cell] = self.check[cell] ^ other.check[cell]
        found = []
        progress = True
        while progress:
            progress = False
            for cell in range(CELLS):
                sign, value = result.count[cell], result.value[cell]
                if sign in (1, -1) and result.check[cell] == mix(value) and cell in positions(value):
                    key = result.key[cell]
                    found.append((sign, key, value))
                    result.toggle(-sign, key, value)
                    progress = True
        complete = not any(result.count) and not any(result.value) and not any(result.key)
        return found, complete


def section_digest(items):
    text = "\n".join(sorted(item for _, item in items))
    return hashlib.sha256(text.encode()).hexdigest()


def write(path, digest_path, revision):
    layout = Layout(path, read_tech(TECH_LEF))
    lines = [f"# generated by scripts/layout_digest.py from the final DEF of revision {revision or layout.design}"
             f" (DESIGN {layout.design})",
             f"design {layout.design}",
             f"units {layout.units}"]
    for name in SECTIONS:
        lines.append(f"section {name} {len(layout.items[name])} {section_digest(layout.items[name])}")
    for name in SECTIONS:
        lines.append(f"sketch {name} {Sketch(layout.items[name]).text()}")
    with open(digest_path, "w") as digest:
        digest.write("\n".join(lines) + "\n")
    for name in SECTIONS:
        print(f"{name:<11} {len(layout.items[name]):>8}")
    return 0


def read_digest(path):
    fields = {"sections": {}, "sketches": {}}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("design", "units") and len(words) == 2:
                fields[words[0]] = words[1]
            elif words[0] == "section" and len(words) == 4 and words[1] in SECTIONS and words[2].isdigit():
                fields["sections"][words[1]] = (int(words[2]), words[3])
            elif words[0] == "sketch" and len(words) == 3 and words[1] in SECTIONS:
                try:
                    fields["sketches"][words[1]] = Sketch(text=words[2])
                except ValueError:
                    raise InputError(f"{path}:{number}: unreadable sketch")
            else:
                raise InputError(f"{path}:{number}: unparsed line")
    missing = [name for name in SECTIONS if name not in fields["sections"] or name not in fields["sketches"]]
    if missing or "design" not in fields or not fields.get("units", "").isdigit():
        raise InputError(f"{path}: incomplete digest ({', '.join(missing) or 'design or units'})")
    return fields


def items(count):
    return f"{count} item" if count == 1 else f"{count} items"


def report(rows, first, second):
    print(f"{'section':<11} {first:>8} {second:>8}  match")
    for name, first, second, same in rows:
        print(f"{name:<11} {first:>8} {second:>8}  {'same' if same else 'differs'}")


def check(path, digest_path):
    digest = read_digest(digest_path)
    layout = Layout(path, read_tech(TECH_LEF))
    print(f"{path} against {digest_path}")
    differs = False
    if digest["design"] != layout.design or int(digest["units"]) != layout.units:
        print(f"design {layout.design} at {layout.units} units, digest {digest['design']} at {digest['units']}")
        differs = True
    rows = []
    for name in SECTIONS:
        count, value = digest["sections"][name]
        same = (count, value) == (len(layout.items[name]), section_digest(layout.items[name]))
        rows.append((name, len(layout.items[name]), count, same))
    report(rows, "DEF", "digest")
    for name, _, _, same in rows:
        if same:
            continue
        differs = True
        found, complete = Sketch(layout.items[name]).difference(digest["sketches"][name])
        names = {short_hash(key): key for key, _ in layout.items[name]}
        texts = {short_hash(item): (key, item) for key, item in layout.items[name]}
        extra = collections.defaultdict(list)
        lost = collections.Counter()
        for sign, key, value in found:
            if sign > 0 and value in texts:
                extra[texts[value][0]].append(texts[value][1])
            else:
                lost[names.get(key, "a name that the DEF lacks")] += 1
        if complete:
            print(f"{name}: {items(sum(map(len, extra.values())))} only in the DEF, {items(sum(lost.values()))} only in the digest")
        else:
            print(f"{name}: more differences than the digest can name")
        for key in sorted(extra.keys() | lost.keys())[:SHOWN]:
            if key in extra:
                changed = "changed" if key in lost else "added"
                print(f"  {key} {changed}, the DEF has {'; '.join(sorted(extra[key]))}")
            else:
                print(f"  {key}: {items(lost[key])} of the digest missing from the DEF")
    return 1 if differs else 0


def compare(path, result_path):
    tech = read_tech(TECH_LEF)
    start, result = Layout(path, tech), Layout(result_path, tech)
    rows = []
    changes = {}
    for name in SECTIONS:
        first = collections.Counter(item for _, item in start.items[name])
        second = collections.Counter(item for _, item in result.items[name])
        changes[name] = (sorted((first - second).elements()), sorted((second - first).elements()))
        rows.append((name, len(start.items[name]), len(result.items[name]), first == second))
    print(f"{path} against {result_path}")
    report(rows, "start", "result")
    if start.design != result.design or start.units != result.units:
        print(f"design {start.design} at {start.units} units, result {result.design} at {result.units}")
        rows.append(("design", 0, 0, False))
    for name, _, _, same in rows:
        if same or name not in changes:
            continue
        lost, extra = changes[name]
        print(f"{name}: {items(len(lost))} only in the start, {items(len(extra))} only in the result")
        for item in lost[:SHOWN]:
            print(f"  start only: {item}")
        for item in extra[:SHOWN]:
            print(f"  result only: {item}")
    return 0 if all(same for _, _, _, same in rows) else 1


def main():
    arguments = sys.argv[1:]
    revision = None
    if arguments[3:4] == ["--revision"] and len(arguments) == 5 and arguments[0] == "write":
        revision = arguments.pop()
        arguments.pop()
    if len(arguments) != 3 or arguments[0] not in ("write", "check", "compare"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    mode, first, second = arguments
    try:
        if mode == "write":
            return write(first, second, revision)
        if mode == "check":
            return check(first, second)
        return compare(first, second)
    except InputError as error:
        print(f"layout_digest.py: {error}", file=sys.stderr)
        return 2


sys.exit(main())
