#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CHAIN_COUNT = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["pclk"]
SYNC_MODULES = ("prx_sync", "prx_reset_sync")

BUFFERS = {"buf", "clkbuf", "bufbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3",
           "dlymetal6s2s", "dlymetal6s4s", "dlymetal6s6s", "clkdlybuf4s15",
           "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50"}
INVERTERS = {"inv", "clkinv", "clkinvlp", "bufinv"}
CLOCK_GATES = {"sdlclkp", "dlclkp"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


def cell_function(cell):
    base = re.sub(r"_\d+$", "", cell.removeprefix("sky130_fd_sc_hd__"))
    if base in BUFFERS:
        return "buffer"
    if base in INVERTERS:
        return "inverter"
    if base in CLOCK_GATES:
        return "clock_gate"
    if base == "and2":
        return "and"
    return "other"


def read_pin_directions(path):
    directions = {}
    module = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").replace(",", " ").split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].rstrip("(")
            directions[module] = {}
        elif words[0] in ("input", "output", "inout") and module:
            for pin in words[1:]:
                if not pin.startswith("["):
                    directions[module][pin] = words[0]
        elif words[0] == "endmodule":
            module = None
    return directions


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(?<!\\)//[^\n]*", " ", text)


# instances as {name: (cell, {pin: net})}, with the assigned aliases, tied nets and ports
def parse_netlist(path):
    tokens = TOKEN.findall(strip_comments(pathlib.Path(path).read_text()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        if tokens[position] == ")":
            return []
        if tokens[position] == "{":
            take()
            nets = expression()
            while take() == ",":
                nets += expression()
            return nets
        name = take()
        while tokens[position] == "[":
            name += take() + take() + take()
        return [name]

    instances = {}
    aliases = []
    ports = {}
    constants = set()
    while position < len(tokens) and tokens[position] != "module":
        position += 1
    if position == len(tokens):
        raise ChainError(f"{path}: no module")
    take()
    take()
    while tokens[position] != ";":
        position += 1
    take()
    while tokens[position] != "endmodule":
        word = take()
        if word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                msb = int(tokens[position + 1])
                lsb = int(tokens[position + 3])
                width = (msb, lsb)
                position += 5
            while tokens[position] != ";":
                name = take()
                if name != "," and word != "wire":
                    if width:
                        step = 1 if width[1] >= width[0] else -1
                        for bit in range(width[0], width[1] + step, step):
                            ports[f"{name}[{bit}]"] = word
                    else:
                        ports[name] = word
            take()
        elif word == "assign":
            left = expression()
            if take() != "=":
                raise ChainError(f"{path}: unexpected assign to {left}")
            right = expression()
            take()
            if len(left) != len(right):
                raise ChainError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for left_net, right_net in zip(left, right):
                if "'" in right_net:
                    constants.add(left_net)
                else:
                    aliases.append((left_net, right_net))
        else:
            cell = word
            if tokens[position] == "#":
                depth = 0
                while True:
                    token = take()
                    depth += token == "("
                    depth -= token == ")"
                    if token == ")" and depth == 0:
                        break
            name = take()
            pins = {}
            if take() != "(":
                raise ChainError(f"{path}: cannot read instance {name} of {cell}")
            while tokens[position] != ")":
                if take() != ".":
                    raise ChainError(f"{path}: {name} has connections by order")
                pin = take()
                take()
                nets = expression()
                take()
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                if tokens[position] == ",":
                    take()
            take()
            take()
            instances[name] = (cell, pins)
    return instances, aliases, constants, ports


class Netlist:
    def __init__(self, path, directions):
        instances, aliases, constants, ports = parse_netlist(path)
        self.instances = instances
        self.ports = ports
        self.directions = directions

        # assigned nets join into one
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.constants = {self.find(net) for net in constants}

        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if self.direction(cell, pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port in ports:
            self.port_of.setdefault(self.find(port), []).append(port)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def direction(self, cell, pin):
        return self.directions.get(cell, {}).get(pin, "unknown")

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    # loads and output ports beyond any buffers and inverters, with their polarity
    def forward(self, starts):
        loads = []
        outputs = []
        stack = [(self.find(net), invert) for net, invert in starts]
        seen = set()
        while stack:
            net, invert = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            outputs += [(port, invert) for port in self.port_of.get(net, [])
                        if self.ports[port] == "output"]
            for instance, pin in self.loads.get(net, []):
                cell = self.instances[instance][0]
                kind = cell_function(cell)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = "X" if kind == "buffer" else "Y"
                    next_net = self.pin_net(instance, output)
                    if next_net is not None:
                        stack.append((next_net, invert ^ (kind == "inverter")))
                elif kind == "and" and pin in ("A", "B") and self.gated_by_scan_enable(instance, pin):
                    next_net = self.pin_net(instance, "X")
                    if next_net is not None:
                        stack.append((next_net, invert))
                else:
                    loads.append((instance, pin, invert))
        return loads, outputs

    # chain ends are gated by scan_en so that the scan ports stay still in functional mode
    def gated_by_scan_enable(self, instance, pin):
        other = self.pin_net(instance, "B" if pin == "A" else "A")
        if other is None:
            return False
        port, invert = self.backward(other, False)
        return port == "scan_en" and invert == 0

    # the input port behind buffers, and behind clock gates if asked
    def backward(self, net, through_gates):
        invert = 0
        net = self.find(net)
        for _ in range(256):
            for port in self.port_of.get(net, []):
                if self.ports[port] == "input":
                    return port, invert
            if net in self.constants or "'" in net:
                return "constant", invert
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, invert
            instance, pin = drivers[0]
            cell = self.instances[instance][0]
            kind = cell_function(cell)
            if kind in ("buffer", "inverter"):
                invert ^= kind == "inverter"
                net = self.pin_net(instance, "A")
            elif kind == "clock_gate" and through_gates:
                net = self.pin_net(instance, "CLK")
            else:
                return f"{instance} ({cell})", invert
            if net is None:
                return None, invert
        return None, invert


# instance paths of every synchronizer below the top, read from the RTL
def sync_first_stages(rtl_folder, top):
    children = {}
    instance_pattern = re.compile(
        r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(", re.S)
    sources = sorted(pathlib.Path(rtl_folder).glob("*.sv"))
    if not sources:
        raise ChainError(f"no RTL sources in {rtl_folder}")
    texts = {}
    for source in sources:
        text = strip_comments(source.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            texts[match.group(1)] = match.group(2)
    for module, body in texts.items():
        children[module] = [(child, name) for child, name in instance_pattern.findall(body)
                            if child in texts]
    paths = []

    def walk(module, prefix):
        for child, name in children.get(module, []):
            if child in SYNC_MODULES:
                paths.append(prefix + name)
            else:
                walk(child, prefix + name + ".")

    if top not in texts:
        raise ChainError(f"top {top} not found in {rtl_folder}")
    walk(top, "")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="the kit's black-box cell models")
    parser.add_argument("--rtl", required=True, help="folder of the RTL sources")
    parser.add_argument("--top", default="prx")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()

    directions = read_pin_directions(arguments.cells)
    netlist = Netlist(arguments.netlist, directions)
    errors = []

    # synchronizer first stages
    first_stages = set()
    for path in sync_first_stages(arguments.rtl, arguments.top):
        pattern = re.compile(r"\\?" + re.escape(path) + r"\.stage1(\[\d+\])?(\$.*)?$")
        found = [name for name in netlist.instances if pattern.match(name)]
        if not found:
            errors.append(f"synchronizer {path}: no first-stage flop in the netlist")
        first_stages.update(found)

    # Spare flops are on no chain, with every input tied low. A metal revision takes some into
    # service: one clocked from a clock port is a flop of the design, and must be on a chain.
    flops = set()
    spares = set()
    for name, (cell, pins) in netlist.instances.items():
        cell_pins = set(directions.get(cell, {}))
        if cell_pins & {"CLK", "CLK_N"} and cell_pins & {"Q", "Q_N"}:
            clocked = name.startswith("spare_") and netlist.pin_net(name, "CLK") is not None and \
                netlist.backward(netlist.pin_net(name, "CLK"), True)[0] in CHAIN_CLOCKS
            (spares if name.startswith("spare_") and not clocked else flops).add(name)
    scan_flops = {name for name in flops | spares if "SCD" in directions[netlist.instances[name][0]]}

    lengths = []
    inversions = []
    on_chain = set()
    for chain in range(CHAIN_COUNT):
        clock = CHAIN_CLOCKS[chain]
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        starts = [(scan_in, 0)]
        invert = 0
        members = []
        try:
            if scan_in not in netlist.ports or scan_out not in netlist.ports:
                raise ChainError("port missing")
            while True:
                loads, outputs = netlist.forward(starts)
                scan_loads = [(instance, polarity) for instance, pin, polarity in loads
                              if pin == "SCD" and instance in scan_flops]
                previous = members[-1] if members else scan_in
                if len(scan_loads) > 1:
                    names = ", ".join(instance for instance, _ in scan_loads[:4])
                    raise ChainError(f"{previous} feeds {len(scan_loads)} scan inputs ({names})")
                if not scan_loads:
                    ends = [(port, polarity) for port, polarity in outputs if port == scan_out]
                    if not ends:
                        reached = ", ".join(port for port, _ in outputs) or "no output port"
                        raise ChainError(f"broken after {previous}: it reaches {reached} "
                                         f"and no further scan input")
                    if not members:
                        raise ChainError("holds no flop")
                    invert ^= ends[0][1]
                    break
                if any(port.startswith("scan_out") for port, _ in outputs):
                    raise ChainError(f"{previous} reaches a scan output in the middle of the chain")
                instance, polarity = scan_loads[0]
                if instance in on_chain:
                    raise ChainError(f"{instance} is reached a second time")
                invert ^= polarity
                if netlist.pin_net(instance, "CLK") is None:
                    raise ChainError(f"{instance} has no rising-edge clock pin")
                source, clock_invert = netlist.backward(netlist.pin_net(instance, "CLK"), True)
                if source != clock or clock_invert:
                    raise ChainError(f"{instance} is clocked from {source}"
                                     f"{' inverted' if clock_invert else ''}, not {clock}")
                enable, enable_invert = netlist.backward(netlist.pin_net(instance, "SCE"), False)
                if enable != "scan_en" or enable_invert:
                    raise ChainError(f"{instance} takes its scan enable from {enable}")
                members.append(instance)
                on_chain.add(instance)
                starts = [(netlist.pin_net(instance, pin), pin == "Q_N") for pin in ("Q", "Q_N")]
                starts = [(net, inverted) for net, inverted in starts if net is not None]
                if not starts:
                    raise ChainError(f"broken after {instance}: its output is unconnected")
            if members[-1] in first_stages:
                raise ChainError(f"ends on the synchronizer first stage {members[-1]}")
        except ChainError as error:
            errors.append(f"chain {chain}: {error}")
            lengths.append(0)
            inversions.append(0)
            continue
        lengths.append(len(members))
        inversions.append(invert)
        print(f"chain {chain}: {len(members)} flops on {clock}, "
              f"{'inverting' if invert else 'non-inverting'}, last {members[-1]}")

    print(f"{len(flops)} flops, {len(scan_flops)} scan flops, {len(on_chain)} on chains, "
          f"{len(first_stages)} synchronizer first stages, {len(spares)} spare flops")
    if on_chain & spares:
        errors.append(f"spare flops on a chain: {', '.join(sorted(on_chain & spares)[:4])}")
    if not errors:
        missing = sorted(flops - on_chain)
        if missing:
            errors.append(f"{len(missing)} flops on no chain, such as {', '.join(missing[:4])}")
        core_lengths = [length for length, clock in zip(lengths, CHAIN_CLOCKS) if clock == "core_clk"]
        if max(core_lengths) - min(core_lengths) > 1:
            errors.append(f"core_clk chains differ by more than one flop: {core_lengths}")

    if errors:
        for error in errors:
            print(f"SCAN CHAINS FAIL: {error}")
        return 1

    lengths_text = ", ".join(str(length) for length in lengths)
    inversions_text = ", ".join(f"1'b{invert}" for invert in inversions)
    pathlib.Path(arguments.include).write_text(
        f"localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = '{{{lengths_text}}};\n"
        f"localparam bit CHAIN_INVERT [{CHAIN_COUNT}] = '{{{inversions_text}}};\n")
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
