#!/usr/bin/env python3
"""Nets of a routed netlist that a metal-only change reuses, found by register and port
names and proved by exhaustive evaluation of their cones.

  eco_nets.py bind NETLIST LIBERTY OUT.tcl     the nets the change connects to, as Tcl
  eco_nets.py prove NETLIST LIBERTY BINDINGS USED   the same facts on the changed netlist, and
      every reused net outside the fan-out of every cut
"""
import itertools
import re
import sys
from collections import defaultdict

SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}
MAX_LEAVES = 16


class NetlistError(Exception):
    pass


def read_liberty(path):
    functions = {}
    sequential = set()
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell \("?([\w]+)"?\)', line)
        if match:
            cell = match.group(1)
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*pin \("?(\w+)"?\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*(ff|latch|statetable) \(", line):
            sequential.add(cell)
        match = re.match(r'\s*function : "(.*)";', line)
        if match and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)
    return functions, sequential


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if pin not in SUPPLY_PINS and net:
                connections[pin] = net
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        raise NetlistError(f"no cells read from {path}")
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
    return instances, assigns


def net_name(name):
    return name.lstrip("\\")


class Design:
    def __init__(self, netlist, liberty):
        self.functions, self.sequential = read_liberty(liberty)
        self.instances, self.assigns = read_netlist(netlist)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            outputs = self.functions.get(cell, {})
            for pin, net in connections.items():
                net = net_name(net)
                if pin in outputs or (cell in self.sequential and pin in ("Q", "Q_N")):
                    if net in self.driver:
                        raise NetlistError(f"{net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register_output(self, register):
        """The Q net of the register named in the RTL (the cell's name carries a suffix)."""
        found = [name for name, (cell, _) in self.instances.items()
                 if cell in self.sequential and re.fullmatch(re.escape(register) + r"(\$\S*)?", name)]
        if len(found) != 1:
            raise NetlistError(f"register {register}: {len(found)} cells match")
        return net_name(self.instances[found[0]][1]["Q"]), found[0]

    def leaf_name(self, net):
        if net not in self.driver:
            return net
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if cell in self.sequential:
            return re.sub(r"\$.*", "", name) + ("" if pin == "Q" else "~")
        return None

    def cone_leaves(self, net, limit=MAX_LEAVES, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        leaf = self.leaf_name(net)
        if leaf is not None:
            return {leaf}
        name, pin = self.driver[net]
        cell, connections = self.instances[name]
        leaves = set()
        for input_pin, input_net in connections.items():
            if input_pin == pin or input_pin not in expression_inputs(self.functions[cell][pin]):
                continue
            leaves |= self.cone_leaves(net_name(input_net), limit, seen)
            if len(leaves) > limit:
                raise NetlistError(f"{net}: cone wider than {limit} leaves")
        return leaves

    def evaluate(self, net, values, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf_name(net)
        if leaf is not None:
            result = values[leaf]
        else:
            name, pin = self.driver[net]
            cell, connections = self.instances[name]
            function = self.functions[cell][pin]
            inputs = {p: self.evaluate(net_name(n), values, memo)
                      for p, n in connections.items() if p in expression_inputs(function)}
            result = evaluate_expression(function, inputs)
        memo[net] = result
        return result

    def truth(self, net, leaves):
        rows = []
        for bits in itertools.product((0, 1), repeat=len(leaves)):
            rows.append(self.evaluate(net, dict(zip(leaves, bits)), {}))
        return rows

    def fanout_to_registers(self, pins):
        """Nets reached combinationally from the given input pins, up to register inputs."""
        reached = set()
        frontier = list(pins)
        while frontier:
            name, _ = frontier.pop()
            cell, connections = self.instances[name]
            if cell in self.sequential:
                continue
            for pin in self.functions.get(cell, {}):
                net = connections.get(pin)
                if net is None or net_name(net) in reached:
                    continue
                reached.add(net_name(net))
                frontier.extend(self.loads[net_name(net)])
        return reached

    def registers_reached(self, pins):
        found = set()
        frontier = list(pins)
        seen = set()
        while frontier:
            name, pin = frontier.pop()
            if (name, pin) in seen:
                continue
            seen.add((name, pin))
            cell, connections = self.instances[name]
            if cell in self.sequential:
                found.add(re.sub(r"\$.*", "", name))
                continue
            for output in self.functions.get(cell, {}):
                if output in connections:
                    frontier.extend(self.loads[net_name(connections[output])])
        return found

    def copies(self, net, inverse=False):
        """The net and every net that buffers and pairs of inverters derive from it, or with
        inverse, every net that an odd count of inverters derives from it."""
        found = []
        frontier = [(net, 0)]
        while frontier:
            current, inverted = frontier.pop()
            if inverted == inverse:
                found.append(current)
            for name, pin in self.loads[current]:
                cell, connections = self.instances[name]
                function = self.functions.get(cell, {})
                if len(function) != 1 or cell in self.sequential:
                    continue
                output, expression = list(function.items())[0]
                expression = expression.replace("(", "").replace(")", "").strip()
                if output in connections and expression in (pin, "!" + pin):
                    frontier.append((net_name(connections[output]), inverted ^ (expression != pin)))
        return found


def expression_inputs(function):
    return set(re.findall(r"[A-Za-z_]\w*", function))


def evaluate_expression(function, inputs):
    python = function.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    python = python.replace("|", " or ").replace("+", " or ").replace("^", " != ")
    python = re.sub(r"\)\s*\(", ") and (", python)
    return int(bool(eval(python, {"__builtins__": {}}, {k: bool(v) for k, v in inputs.items()})))


def prove(design, net, expected, leaves):
    """The net's function over its leaves equals the expected one, row by row."""
    cone = design.cone_leaves(net)
    if not cone <= set(leaves):
        raise NetlistError(f"{net} depends on {sorted(cone - set(leaves))}")
    rows = design.truth(net, leaves)
    for index, bits in enumerate(itertools.product((0, 1), repeat=len(leaves))):
        if rows[index] != expected(dict(zip(leaves, bits))):
            raise NetlistError(f"{net} differs from its function at {dict(zip(leaves, bits))}")
    return 2 ** len(leaves)


FRAMING = ["u_ingest.in_valid", "u_ingest.in_sob", "u_ingest.open", "u_sequencer.enabled"]


def start_with_open(values):
    return int(values["u_ingest.in_valid"] and values["u_ingest.in_sob"] and values["u_ingest.open"])


def no_start_enabled(values):
    return int(not (values["u_ingest.in_valid"] and values["u_ingest.in_sob"] and values["u_sequencer.enabled"]))


ADDRESS = [f"apb_paddr[{bit}]" for bit in range(2, 12)]
DECODE = ["apb_psel", "apb_penable", "apb_pwrite", "u_apb_regs.apb_pready"]
ID_INDEX = 10


def id_among_bit5_set(design, net):
    """Rows of a net over the address that, where apb_paddr[5] is 1 and apb_paddr[4] is 0, is 1
    at the identifier's index alone, so that with those two bits it decodes the index."""
    cone = design.cone_leaves(net)
    if not cone <= set(ADDRESS):
        raise NetlistError(f"{net} depends on {sorted(cone - set(ADDRESS))}")
    leaves = sorted(cone)
    rows = 0
    for index in range(1 << len(ADDRESS)):
        values = {f"apb_paddr[{bit}]": (index >> (bit - 2)) & 1 for bit in range(2, 12)}
        if not (values["apb_paddr[5]"] and not values["apb_paddr[4]"]):
            continue
        if design.evaluate(net, {leaf: values[leaf] for leaf in leaves}, {}) != int(index == ID_INDEX):
            raise NetlistError(f"{net} differs from the identifier's index at index {index}")
        rows += 1
    return rows


def not_read_decode(values):
    decode = values["apb_psel"] and not (values["apb_penable"] and values["u_apb_regs.apb_pready"])
    return int(not (decode and not values["apb_pwrite"]))


def no_discard(values):
    return int(not (values["u_ingest.event_overrun"] or values["u_ingest.event_malformed"]))


def find_by_function(design, start_nets, expected, leaves, depth=8):
    """Nets in the fan-in of the start nets whose function over the leaves is the expected one."""
    return find_by_test(design, start_nets, lambda net: prove(design, net, expected, leaves), depth)


def find_by_test(design, start_nets, test, depth=8):
    """Nets in the fan-in of the start nets that pass the test, which raises on a net that fails."""
    found = []
    seen = set()
    frontier = [(net, 0) for net in start_nets]
    while frontier:
        net, level = frontier.pop()
        if net in seen or level > depth or design.leaf_name(net) is not None:
            continue
        seen.add(net)
        try:
            test(net)
            found.append(net)
        except NetlistError:
            pass
        name, pin = design.driver[net]
        for input_pin, input_net in design.instances[name][1].items():
            if input_pin != pin:
                frontier.append((net_name(input_net), level + 1))
    return sorted(set(found))


def bind(design):
    lines = []

    def put(name, value):
        lines.append(f"set eco_bind({name}) {{{value}}}")

    # ingest registers and the core enable, with their buffered copies
    for signal, register in [("in_valid", "u_ingest.in_valid"), ("in_sob", "u_ingest.in_sob"),
                             ("in_eob", "u_ingest.in_eob"), ("open", "u_ingest.open"),
                             ("enable", "u_sequencer.enabled")]:
        net, cell = design.register_output(register)
        put(signal, " ".join(design.copies(net)))
        put(f"{signal}_register", cell)

    # the framing's own start terms, which the double discard's gates take as inputs
    framing = [net_name(design.instances[cell][1]["D"]) for cell in design.instances
               if re.match(r"u_ingest\.(open|dropping|event_malformed|event_overrun|base\[0\])\$", cell)]
    start_open = find_by_function(design, framing, start_with_open, FRAMING, depth=12)
    start_enabled_n = find_by_function(design, framing, no_start_enabled, FRAMING, depth=12)
    if not start_open or not start_enabled_n:
        raise NetlistError("the framing's start terms are not found")
    put("start_open", " ".join(start_open))
    put("start_enabled_n", " ".join(start_enabled_n))

    # the discard events' inverted copies, which the new increment is made from
    for signal, register in [("malformed_n", "u_ingest.event_malformed"), ("overrun_n", "u_ingest.event_overrun")]:
        net, cell = design.register_output(register)
        inverted = design.copies(net, inverse=True)
        if not inverted:
            raise NetlistError(f"{register} has no inverted copy")
        put(signal, " ".join(inverted))

    # the burst-drop counter's increment and the loads that serve the counter alone
    overrun, _ = design.register_output("u_ingest.event_overrun")
    malformed, _ = design.register_output("u_ingest.event_malformed")
    counter = {f"u_sequencer.drop_bursts[{bit}]" for bit in range(16)}
    # nets in breadth-first order from the event registers, so that the cut lies nearest them
    candidates = []
    frontier = design.copies(overrun) + design.copies(malformed)
    while frontier:
        following = []
        for net in frontier:
            for name, _ in sorted(design.loads[net]):
                cell, connections = design.instances[name]
                if cell in design.sequential:
                    continue
                for pin in sorted(design.functions.get(cell, {})):
                    output = net_name(connections.get(pin, ""))
                    if output and output not in candidates:
                        candidates.append(output)
                        following.append(output)
        frontier = following if len(candidates) < 200 else []
    leaves = ["u_ingest.event_overrun", "u_ingest.event_malformed"]
    discard_nets = []
    for net in candidates:
        try:
            prove(design, net, no_discard, leaves)
        except NetlistError:
            continue
        discard_nets.append(net)
    counter_loads = []
    flag = None
    for net in discard_nets:
        loads = design.loads[net]
        own = [load for load in loads if design.registers_reached([load]) <= counter]
        if own and len(own) == len(loads) and flag is None:
            # the first net whose loads all serve the counter: its driver's output stays, the
            # loads move to the new increment
            flag = net
            counter_loads = own
    if flag is None:
        raise NetlistError("no net carries the counter's increment alone")
    # Past a lone buffer the cut lies at the counter's gates, and the buffer, not the weaker
    # gate ahead of it, drives the branch to the spares.
    while len(counter_loads) == 1:
        name, pin = counter_loads[0]
        cell, connections = design.instances[name]
        function = design.functions.get(cell, {})
        if list(function.values()) != ["(A)"] or "X" not in connections:
            break
        flag = net_name(connections["X"])
        counter_loads = list(design.loads[flag])
    put("no_discard", flag)
    put("counter_loads", " ".join(f"{name}/{pin}" for name, pin in counter_loads))

    # The identifier's read decode, from the nets that the read data already uses. Synthesis
    # need not leave the whole index decode on one net, so the spares complete it from a net that
    # decodes the index among the addresses with bit 5 set and bit 4 clear, and from those bits.
    prdata = [design.instances[name][1]["D"] for name in design.instances
              if re.match(r"u_apb_regs\.apb_prdata\[(30|28|22|20)\]\$", name)]
    if len(prdata) != 4:
        raise NetlistError("apb_prdata's identifier bits not found")
    starts = [net_name(net) for net in prdata]
    id_partial = find_by_test(design, starts, lambda net: id_among_bit5_set(design, net), depth=12)
    not_read = find_by_function(design, starts, not_read_decode, DECODE)
    if not id_partial or not not_read:
        raise NetlistError("no net carries the identifier's index or the read decode")
    put("id_partial", " ".join(id_partial))
    put("not_read_decode", " ".join(not_read))
    for bit in (4, 5):
        port = f"apb_paddr[{bit}]"
        buffered = [net for net in design.copies(port) if net != port]
        put(f"address_{bit}", " ".join(buffered or [port]))
    bit4 = [name for name in design.instances if re.match(r"u_apb_regs\.apb_prdata\[4\]\$", name)]
    put("prdata4_register", bit4[0])
    return lines


def check_cuts(design, bindings):
    """Every reused net outside the fan-out of every cut, on the changed netlist."""
    cuts = [tuple(pin.replace("\\", "").rsplit("/", 1)) for pin in bindings["cut_pins"].split()]
    reached = design.fanout_to_registers(cuts)
    reused = [net.replace("\\", "") for net in bindings["reused"].split()]
    missing = [net for net in reused if net not in design.driver]
    if missing:
        raise NetlistError(f"reused nets not in the netlist: {missing}")
    looped = [net for net in reused if net in reached]
    if looped:
        raise NetlistError(f"reused nets in the fan-out of a cut: {looped}")
    return len(reused)


def read_bindings(path):
    bindings = {}
    for line in open(path):
        match = re.match(r"set eco_bind\((\w+)\) \{(.*)\}", line.strip())
        if match:
            bindings[match.group(1)] = match.group(2)
    return bindings


def main():
    command, netlist, liberty, path = sys.argv[1:5]
    extra = sys.argv[5:]
    design = Design(netlist, liberty)
    if command == "bind":
        lines = bind(design)
        with open(path, "w") as out:
            out.write(f"# generated by scripts/eco_nets.py from {netlist.rsplit('/', 1)[-1]}\n")
            out.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0
    bindings = {}
    for binding_file in [path] + extra:
        bindings.update(read_bindings(binding_file))
    rows = 0
    for net in bindings["id_partial"].split():
        rows += id_among_bit5_set(design, net)
    for bit in (4, 5):
        port = f"apb_paddr[{bit}]"
        for net in bindings[f"address_{bit}"].split():
            rows += prove(design, net, lambda values, port=port: values[port], [port])
    for net in bindings["not_read_decode"].split():
        rows += prove(design, net, not_read_decode, DECODE)
    for net in bindings["start_open"].split():
        rows += prove(design, net, start_with_open, FRAMING)
    for net in bindings["start_enabled_n"].split():
        rows += prove(design, net, no_start_enabled, FRAMING)
    rows += prove(design, bindings["no_discard"], no_discard, ["u_ingest.event_overrun", "u_ingest.event_malformed"])
    for net in bindings["malformed_n"].split():
        rows += prove(design, net, lambda values: 1 - values["u_ingest.event_malformed"], ["u_ingest.event_malformed"])
    for net in bindings["overrun_n"].split():
        rows += prove(design, net, lambda values: 1 - values["u_ingest.event_overrun"], ["u_ingest.event_overrun"])
    reused = check_cuts(design, bindings)
    print(f"eco nets: {reused} reused nets outside the cuts' fan-out, {rows} rows of their functions proved")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, KeyError, ValueError, OSError) as error:
        print(f"eco nets: {error}", file=sys.stderr)
        sys.exit(1)
