#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_eco.py   Functional patch from a new synthesis
# ---------------------------------------------------------------------------
"""Find the registers and outputs whose logic differs between the routed
database and a new synthesis, and write the edits that copy their new
fan-in cones into the database.

Both netlists are reduced to structural signatures: a net's signature is
its driving function over the signatures of its inputs, down to flops,
ports, macro outputs and constants. Buffers and inverter pairs are
transparent, drive strengths are ignored and like pins are sorted, so the
sizing, buffering and pin swaps of the 1.0 flow do not count as changes.
A net of the new cone whose signature exists in the database is taken
from the database, so only logic that is new is copied.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# Yosys's own gates, in the generic netlist before mapping
GENERIC_FLOPS = re.compile(r"^\$_(S?DFF|ALDFF|DLATCH)")
GENERIC_SYMMETRIC = {"$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_"}
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate4sd\d|dlygate4sd\d_)_?\d*$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
FLOPS = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
# Pins that only scan uses; the functional comparison leaves them out
SCAN_PINS = {"SCD", "SCE"}
# Cells with no function
INERT = re.compile(r"^sg13g2_(fill|decap|antennanp|sighold)")


def is_flop(master):
    return bool(FLOPS.match(master) or GENERIC_FLOPS.match(master))


def is_output(master, pin):
    if master.startswith("$_"):
        return pin in ("Y", "Q")
    if master.startswith("RM_IHPSG13"):
        return "DOUT" in pin
    return pin in OUTPUT_PINS


def plain(name):
    if re.fullmatch(r"1'[bh][01]", name):
        return "1'h" + name[-1]
    return name.replace("\\", "")


def register_key(name):
    """A register's name without the cell type that Yosys appends."""
    return plain(name).split("$")[0]


def function_of(master):
    """Cell function without drive strength: sg13g2_nand2b_2 -> nand2b."""
    if master.startswith("$_"):
        return master
    return re.sub(r"_\d+$", "", master[len("sg13g2_"):])


def like_pin_group(function, pin):
    """Pins that may be swapped without changing the function share a group."""
    if function.startswith("$_"):
        return "*" if function in GENERIC_SYMMETRIC else pin
    if function.startswith(("mux", "sdf", "df", "slgcp", "lgcp")) or function.endswith("b"):
        return pin
    if re.fullmatch(r"[A-D]", pin) and re.fullmatch(r"(nand|nor|and|or|xor|xnor)\d", function):
        return "*"
    match = re.fullmatch(r"([A-Z])(\d)", pin)
    if match:
        return match.group(1)
    return pin


class Netlist:
    def __init__(self):
        self.cells = {}          # name -> [master, {pin: net}, x, y]
        self.ports = {}          # name -> (direction, net)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def finish(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, (direction, net) in self.ports.items():
            net = self.net(net)
            self.ports[port] = (direction, net)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for name, cell in self.cells.items():
            cell[1] = {pin: self.net(net) for pin, net in cell[1].items()}
            for pin, net in cell[1].items():
                if is_output(cell[0], pin):
                    if net in self.driver:
                        raise SystemExit(f"eco: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def read_dump(path):
    netlist = Netlist()
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "port":
                netlist.ports[words[1]] = (words[2], words[3])
            elif words[0] == "inst":
                current = [words[2], {}, float(words[3]), float(words[4])]
                netlist.cells[words[1]] = current
            elif words[0] == "pin":
                current[1][words[1]] = words[2]
            else:
                raise SystemExit(f"eco: unread line in {path}: {line.strip()}")
    netlist.finish()
    return netlist


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|1'[bh][01])"


def read_verilog(path):
    """Yosys's flat netlist, written with -noattr -noexpr."""
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    widths = {}

    def bits_of(text):
        """A connection or right-hand side as single bits, most significant first."""
        text = text.strip()
        parts = [part.strip() for part in text.strip("{} ").split(",")] if text.startswith("{") else [text]
        bits = []
        for part in parts:
            constant = re.fullmatch(r"(\d+)'b([01]+)", part)
            if constant:
                bits.extend(f"1'h{value}" for value in constant.group(2))
            elif plain(part) in widths:
                high, low = widths[plain(part)]
                step = -1 if high >= low else 1
                bits.extend(f"{plain(part)}[{bit}]" for bit in range(high, low + step, step))
            elif re.fullmatch(IDENTIFIER, part):
                bits.append(plain(part))
            else:
                raise SystemExit(f"eco: unread connection {part} in {path}")
        return bits

    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule")):
            continue
        match = re.match(r"^(input|output|inout|wire|reg)\s+(\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")$", statement)
        if match:
            name = plain(match.group(5))
            if match.group(2):
                widths[name] = (int(match.group(3)), int(match.group(4)))
            if match.group(1) in ("wire", "reg"):
                continue
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = (match.group(1), f"{name}[{bit}]")
            else:
                netlist.ports[name] = (match.group(1), name)
            continue
        match = re.match(r"^assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(.+)$", statement, flags=re.S)
        if match:
            lefts, rights = bits_of(match.group(1)), bits_of(match.group(2))
            if len(lefts) != len(rights):
                raise SystemExit(f"eco: assignment of unequal widths in {path}: {statement[:120]}")
            for left, right in zip(lefts, rights):
                if left in netlist.ports and netlist.ports[left][0] == "output" and not right.startswith("1'h") \
                        and not (right in netlist.ports):
                    netlist.alias[right] = left
                else:
                    netlist.alias[left] = right
            continue
        match = re.match(r"^(sg13g2_\w+|RM_\w+|\\\$_\w+)\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco: unread statement in {path}: {statement[:120]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)):
            if not net:
                continue
            # A bus pin takes a concatenation, most significant bit first
            bits = bits_of(net)
            if len(bits) == 1 and not net.startswith("{") and not re.fullmatch(r"\d+'b[01]+", net) \
                    and plain(net) not in widths:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        netlist.cells[plain(match.group(2))] = [plain(match.group(1)), pins, None, None]
    netlist.finish()
    return netlist


class Signatures:
    """Structural signatures of a netlist's nets, computed on demand.
    rename maps a register's name to the name that its partner has."""

    def __init__(self, netlist, rename=None):
        self.netlist = netlist
        self.rename = rename or {}
        self.memo = {}
        self.inverse = {}

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            parts = self.parts(top)
            waiting = [child for child in parts[1] if child not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[top] = self.combine(parts)
            stack.pop()
        return self.memo[net]

    def parts(self, net):
        """(label, child nets, groups) of the net's driver."""
        if net.startswith("1'h"):
            return (f"const:{net[-1]}", [], [])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return (f"undriven:{net}", [], [])
        name, pin = driver
        if name == "port":
            return (f"port:{pin}", [], [])
        master, pins = self.netlist.cells[name][:2]
        if master.startswith("RM_"):
            return (f"macro:{name}:{pin}", [], [])
        if is_flop(master):
            key = register_key(name)
            return (f"flop:{self.rename.get(key, key)}", [], [])
        if master in TIES:
            return (f"const:{TIES[master]}", [], [])
        if master in CLOCK_GATES:
            return (f"gate:{name}", [], [])
        if BUFFERS.match(master) or master == "$_BUF_":
            return ("buf", [pins["A"]], ["A"])
        if INVERTERS.match(master) or master == "$_NOT_":
            return ("inv", [pins["A"]], ["A"])
        function = function_of(master)
        inputs = sorted(p for p in pins if not is_output(master, p))
        return (function, [pins[p] for p in inputs], [like_pin_group(function, p) for p in inputs])

    def combine(self, parts):
        label, children, groups = parts
        if label == "buf":
            return self.memo[children[0]]
        if label == "inv":
            child = self.memo[children[0]]
            inverse = self.inverse.get(child)
            if inverse is not None:
                return inverse
            signature = hashlib.sha1(f"inv({child})".encode()).hexdigest()
            self.inverse[signature] = child
            return signature
        if not children:
            return hashlib.sha1(label.encode()).hexdigest()
        grouped = defaultdict(list)
        for group, child in zip(groups, children):
            grouped[group].append(self.memo[child])
        text = label + "(" + ";".join(f"{g}=" + ",".join(sorted(v)) for g, v in sorted(grouped.items())) + ")"
        return hashlib.sha1(text.encode()).hexdigest()


CLOCK_PINS = {"CLK", "C", "A_CLK", "B_CLK"}


def endpoints(netlist, rename=None):
    """{key: {pin: net}} of every register, macro, clock gate and output port."""
    rename = rename or {}
    found = {}
    for name, (master, pins, *_rest) in netlist.cells.items():
        if is_flop(master):
            key = register_key(name)
            found[f"flop:{rename.get(key, key)}"] = {p: n for p, n in pins.items()
                                                    if not is_output(master, p) and p not in CLOCK_PINS | SCAN_PINS}
        elif master.startswith("RM_") or master in CLOCK_GATES:
            kind = "macro" if master.startswith("RM_") else "gate"
            found[f"{kind}:{name}"] = {p: n for p, n in pins.items()
                                       if not is_output(master, p) and p not in CLOCK_PINS}
    for port, (direction, net) in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found[f"port:{port}"] = {"": net}
    return found


def endpoint_signature(signatures, pins):
    return tuple(sorted((pin, signatures.of(net)) for pin, net in pins.items()))


def match_registers(old, new):
    """Registers of the new netlist that Yosys named otherwise: each is
    paired with an old register of the same next-state function, in rounds
    until no new pair is found. Returns {new name: old name}."""
    old_flops = {register_key(n) for n, c in old.cells.items() if is_flop(c[0])}
    new_flops = {register_key(n) for n, c in new.cells.items() if is_flop(c[0])}
    rename = {}
    while True:
        only_new = sorted(new_flops - old_flops - set(rename))
        only_old = sorted(old_flops - new_flops - set(rename.values()))
        if not only_new or not only_old:
            return rename
        old_signatures = Signatures(old)
        new_signatures = Signatures(new, rename)
        old_endpoints = endpoints(old)
        new_endpoints = endpoints(new)
        by_function = defaultdict(list)
        for key in only_old:
            by_function[endpoint_signature(old_signatures, old_endpoints[f"flop:{key}"])].append(key)
        found = 0
        for key in only_new:
            partners = by_function.get(endpoint_signature(new_signatures, new_endpoints[f"flop:{key}"]), [])
            if len(partners) == 1:
                rename[key] = partners.pop()
                found += 1
        if not found:
            return rename


def odb_name(name):
    """A Yosys name as the database's Verilog reader stores it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="dump of the routed database")
    parser.add_argument("--generic-old", required=True, help="generic netlist of the database's RTL")
    parser.add_argument("--generic-new", required=True, help="generic netlist of the new RTL")
    parser.add_argument("--synth", required=True, help="mapped netlist of the new RTL")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="plan to write")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cells and nets")
    arguments = parser.parse_args()

    # What changed is judged on the generic netlists, which Yosys builds
    # alike for unchanged logic; ABC's mapping of the new RTL differs
    # all over the block and says nothing about the change
    generic_old = read_verilog(arguments.generic_old)
    generic_new = read_verilog(arguments.generic_new)
    rename = match_registers(generic_old, generic_new)
    old_signatures = Signatures(generic_old)
    new_signatures = Signatures(generic_new, rename)
    old_points = endpoints(generic_old)
    new_points = endpoints(generic_new, rename)
    missing = sorted(set(old_points) - set(new_points))
    changed = []
    added = []
    for key, pins in sorted(new_points.items()):
        if key not in old_points:
            added.append(key)
        elif endpoint_signature(old_signatures, old_points[key]) != endpoint_signature(new_signatures, pins):
            changed.append(key)

    # The database and the mapped new netlist: the new cones are copied from
    # the one into the other
    base = read_dump(arguments.base)
    new = read_verilog(arguments.synth)
    for cell in list(base.cells):
        if INERT.match(base.cells[cell][0]):
            del base.cells[cell]
    base_signatures = Signatures(base)
    mapped_signatures = Signatures(new, rename)

    # The database's nets by signature; a net already there is reused. Of
    # equal nets, one behind a port buffer goes before the port's own, and
    # the nearest to the new logic is picked in the database
    candidates = defaultdict(list)
    for net in list(base.driver):
        candidates[base_signatures.of(net)].append(net)
    base_by_signature = {}
    for signature, nets in candidates.items():
        nets.sort(key=lambda net: (base.driver[net][0] == "port", net))
        base_by_signature[signature] = nets

    base_flops = {register_key(n): n for n, c in base.cells.items() if is_flop(c[0])}
    new_flops = {rename.get(register_key(n), register_key(n)): n for n, c in new.cells.items() if is_flop(c[0])}
    removed_flops = sorted(set(base_flops) - set(new_flops))
    added_flops = sorted(set(new_flops) - set(base_flops))
    mapped_points = endpoints(new, rename)
    for key in changed + added:
        if key not in mapped_points:
            raise SystemExit(f"eco: endpoint {key} of the generic netlist is not in the mapped one")
    signatures = mapped_signatures
    # Copy of the new cones: nets with a partner in the database are taken
    # from it, the rest are built from the new netlist's cells
    copied_cells = {}        # new cell name -> eco cell name
    net_source = {}          # new net -> ("base", net) | ("new", eco net)
    eco_nets = []
    ties = []

    def source_of(net):
        if net in net_source:
            return net_source[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in net_source:
                stack.pop()
                continue
            signature = signatures.of(top)
            if signature in base_by_signature:
                net_source[top] = ("base", base_by_signature[signature])
                stack.pop()
                continue
            driver = new.driver.get(top)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"eco: net {top} of the new cone has no partner in the database")
            name, pin = driver
            master, pins = new.cells[name][:2]
            # A buffer of the database's logic adds nothing, and neither does
            # one of the chains that ABC builds for delay, which the 1.0 flow
            # removed as well (one load in and few out). A buffer that
            # splits a new net's fanout is copied.
            if BUFFERS.match(master):
                child = pins["A"]
                if child not in net_source:
                    stack.append(child)
                    continue
                splits = len(new.loads[child]) >= 2 or len(new.loads[top]) >= 6
                if net_source[child][0] == "base" or not splits:
                    net_source[top] = net_source[child]
                    stack.pop()
                    continue
            if is_flop(master):
                key = rename.get(register_key(name), register_key(name))
                if key in base_flops:
                    raise SystemExit(f"eco: register {key} is in both, but its output has no partner")
                eco_net = arguments.prefix + f"net_{len(eco_nets)}"
                eco_nets.append(eco_net)
                net_source[top] = ("new", eco_net)
                copied_cells[name] = odb_name(name)
                stack.pop()
                continue
            if master in TIES:
                eco_net = arguments.prefix + f"net_{len(eco_nets)}"
                eco_nets.append(eco_net)
                ties.append((master, eco_net))
                net_source[top] = ("new", eco_net)
                stack.pop()
                continue
            if master.startswith("RM_") or master in CLOCK_GATES:
                raise SystemExit(f"eco: {name} of the new cone is a macro or clock gate without a partner")
            inputs = [pins[p] for p in pins if not is_output(master, p)]
            waiting = [child for child in inputs if child not in net_source]
            if waiting:
                stack.extend(waiting)
                continue
            eco_net = arguments.prefix + f"net_{len(eco_nets)}"
            eco_nets.append(eco_net)
            net_source[top] = ("new", eco_net)
            copied_cells[name] = arguments.prefix + f"cell_{len(copied_cells)}"
            stack.pop()
        return net_source[net]

    # Every input of a changed or new endpoint gets a source, and new flops
    # are built whole
    for key in changed + added:
        for net in mapped_points[key].values():
            source_of(net)
    for key in added_flops:
        name = new_flops[key]
        if name not in copied_cells:
            copied_cells[name] = odb_name(name)
    for name in list(copied_cells):
        master, pins = new.cells[name][:2]
        for pin, net in pins.items():
            if not is_output(master, pin) and pin != "CLK":
                source_of(net)

    # Edits
    lines = ["# Generated by eco/netlist_eco.py; edits of the routed database", ""]
    lines.append("set eco_new_nets {}")
    for net in eco_nets:
        lines.append(f"lappend eco_new_nets [odb::dbNet_create $block {{{net}}}]")
    lines.append("set eco_new_cells {}")
    lines.append("set eco_new_flops {}")

    # A source is given as a list of equal nets; the first is connected and
    # the others are kept for moving the pin to the nearest after placement
    def net_ref(source):
        kind, names = source
        if kind == "new":
            names = [names]
        return "{" + " ".join(f"{{{name}}}" for name in names) + "}"

    for name, eco_name in sorted(copied_cells.items(), key=lambda item: item[1]):
        master, pins = new.cells[name][:2]
        if is_flop(master):
            master = SCAN_TWINS[master]
            lines.append(f"set cell [eco_create_cell {master} {{{eco_name}}}]")
            lines.append("lappend eco_new_flops $cell")
        else:
            lines.append(f"set cell [eco_create_cell {master} {{{eco_name}}}]")
        lines.append("lappend eco_new_cells $cell")
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and is_flop(new.cells[name][0]):
                driver = new.driver.get(net)
                lines.append(f"dict set eco_flop_clock {{{eco_name}}} {{{driver[0] if driver else ''}}}")
                continue
            if is_output(new.cells[name][0], pin):
                lines.append(f"eco_connect $cell {pin} {net_ref(net_source[net])}")
            else:
                lines.append(f"eco_connect $cell {pin} {net_ref(source_of(net))}")
    for master, net in ties:
        pin = "L_HI" if master == "sg13g2_tiehi" else "L_LO"
        lines.append(f"set cell [eco_create_cell {master} {{{net}_tie}}]")
        lines.append("lappend eco_new_cells $cell")
        lines.append(f"eco_connect $cell {pin} {{{{{net}}}}}")

    # Endpoints of the database that move to their new cones
    for key in changed:
        kind, rest = key.split(":", 1)
        for pin, net in sorted(mapped_points[key].items()):
            source = source_of(net)
            if kind == "port":
                lines.append(f"eco_move_port {{{rest}}} {net_ref(source)}")
            else:
                instance = base_flops[rest] if kind == "flop" else odb_name(rest)
                # A pin whose net already has the new function stays
                present = base.cells.get(instance, [None, {}])[1].get(pin)
                if present is not None and base_signatures.of(present) == signatures.of(net):
                    continue
                lines.append(f"eco_move_pin {{{instance}}} {pin} {net_ref(source)}")

    with open(arguments.edits, "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as file:
        file.write("eco plan: new RTL against the routed database\n")
        file.write(f"endpoints of the generic netlists {len(old_points)} old, {len(new_points)} new\n")
        file.write(f"registers that Yosys named otherwise {len(rename)}\n")
        for key, old_key in sorted(rename.items()):
            file.write(f"  renamed {key} is {old_key}\n")
        file.write(f"changed endpoints {len(changed)}\n")
        for key in changed:
            file.write(f"  changed {key}\n")
        file.write(f"new endpoints {len(added)}\n")
        for key in added:
            file.write(f"  new {key}\n")
        file.write(f"endpoints only in the old RTL {len(missing)}\n")
        for key in missing:
            file.write(f"  gone {key}\n")
        file.write(f"registers added {len(added_flops)}, removed {len(removed_flops)}\n")
        for key in added_flops:
            file.write(f"  added register {key}\n")
        for key in removed_flops:
            file.write(f"  removed register {key}\n")
        gates = [n for n in copied_cells if not is_flop(new.cells[n][0])]
        file.write(f"cells copied {len(copied_cells) + len(ties)}: {len(gates)} gates, "
                   f"{len(copied_cells) - len(gates)} flops, {len(ties)} ties\n")
        reused = sum(1 for source in net_source.values() if source[0] == "base")
        file.write(f"nets of the new cones {len(net_source)}: {reused} taken from the database, {len(eco_nets)} new\n")

    print(f"eco plan: {len(changed)} changed and {len(added)} new endpoints, "
          f"{len(added_flops)} registers added, {len(removed_flops)} removed, "
          f"{len(copied_cells) + len(ties)} cells copied")
    if missing or removed_flops:
        print("eco plan: the new RTL lacks endpoints of the database, see the plan", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
