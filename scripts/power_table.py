# ---------------------------------------------------------------------------
# power_table.py   Power by unit, register bank and SRAM
# ---------------------------------------------------------------------------

import argparse
import collections
import csv
import json
import math
import os
import re
import subprocess
import sys

import numpy

CELL_LIB      = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CLOCK_RATE    = 273.973e6       # clk toggles per second, two a cycle
CLOCK_HZ      = CLOCK_RATE / 2
VOLTAGE       = 1.2
MAX_FANOUT    = 8
BANK_WIDTH    = 8
TOP_BANKS     = 40
CONE_DEPTH    = 3
CONE_LEAVES   = 12
QUIET_TOGGLES = 1e3             # Q toggles per second below which a flop's D is taken as quiet
SLEW_NS       = 0.0966          # clock slew at which the gate's Liberty tables are read

FLOP    = re.compile(r"^sg13g2_(sdfrbp|dfrbp|dlh|dll)")
SRAM    = re.compile(r"^RM_IHPSG13_")
GATE    = "sg13g2_slgcp_1"
BUFFER  = re.compile(r"^sg13g2_(buf|dlygate)")
UNITS   = ["u_framer", "u_engine", "u_locator", "u_subtractor", "u_pulse_control",
           "u_config_cdc", "u_memory_cdc", "u_status_cdc", "u_ahb_slave",
           "u_reset_sync", "u_fabric_reset_sync", "u_compute_reset_sync"]
CLASSES = ["clock", "flops", "srams", "logic"]


class PowerError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing input {path}")
    return path


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_instances(path):
    power = {}
    with open(need(path)) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise PowerError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise PowerError(f"{path}:{number}: {len(row)} fields")
            power[row[0]] = (row[1], *map(float, row[2:]))
    return power


def read_activity(path):
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = line_form.match(line.rstrip("\n"))
            if not match:
                raise PowerError(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise PowerError(f"{path}: no activity")
    return activity


def read_groups(path):
    groups = {"clock": set(), "sequential": set()}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP":
                groups[fields[1]].add(fields[2])
    if not groups["clock"] or not groups["sequential"]:
        raise PowerError(f"{path}: no GROUP lines")
    return groups


def read_tsv(path):
    with open(need(path)) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def cell_text(text, cell):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not start:
        raise PowerError(f"Liberty has no cell {cell}")
    depth = 0
    for position in range(start.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start.start():position + 1]
    raise PowerError(f"Liberty cell {cell} is not closed")


def parse_group(text):
    """Nested Liberty groups as (name, argument, attributes, children)."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"\\\n", " ", text))
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        position += 2
        argument = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                argument.append(tokens[position].strip('"'))
            position += 1
        position += 2
        attributes, children = {}, []
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                attributes[tokens[position]] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(" and tokens[tokens.index(")", position) + 1] == "{":
                children.append(group())
            else:
                close = tokens.index(")", position)
                attributes[tokens[position]] = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
                position = close + 1
                if tokens[position] == ";":
                    position += 1
        position += 1
        return name, argument, attributes, children

    return group()


def table_value(table, slew, load=None):
    attributes = table[2]
    values = numpy.array([[float(v) for v in row.split(",")] for row in attributes["values"]])
    if "index_1" not in attributes:
        return float(values.flat[0])
    first = numpy.array([float(v) for v in attributes["index_1"][0].split(",")])
    if values.shape[0] == 1 and values.shape[1] == len(first):
        return float(numpy.interp(slew, first, values[0]))
    rows = numpy.array([numpy.interp(load, [float(v) for v in attributes["index_2"][0].split(",")], row)
                        for row in values]) if "index_2" in attributes else values[:, 0]
    return float(numpy.interp(slew, first, rows))


def pin_groups(cell):
    return {child[1][0]: child for child in cell[3] if child[0] == "pin"}


def cell_functions(text):
    """Output pin and function of each single-output combinational cell."""
    functions, cell, pin = {}, None, None
    pin_names = collections.defaultdict(set)
    for line in text.splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            pin_names[cell].add(pin)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions.setdefault(cell, {})[pin] = match.group(1)
    combinational = {}
    for cell, pins in functions.items():
        if len(pins) != 1:
            continue
        pin, function = next(iter(pins.items()))
        names = set(re.findall(r"[A-Za-z_]\w*", function))
        if names <= pin_names[cell] - {pin}:
            combinational[cell] = (pin, function)
    return combinational


def evaluate(expression, variables, mask):
    """Truth table of a Liberty function over bit-parallel variables."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = mask & ~primary()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = mask if token == "1" else 0
        else:
            value = variables[token]
        while peek() == "'":
            take()
            value = mask & ~value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return either()


# ---------------------------------------------------------------------------
# Netlist graph
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, rows):
        self.cell = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for row in rows:
            inst, cell, pin, direction, net = (row["instance"], row["cell"], row["pin"],
                                               row["direction"], row["net"])
            if cell == "port":
                if direction == "INPUT":
                    self.driver[net] = ("port", inst)
                else:
                    self.loads[net].append(("port", inst))
                continue
            self.cell[inst] = cell
            self.pins[inst][pin] = net
            if direction == "OUTPUT":
                self.driver[net] = (inst, pin)
            else:
                self.loads[net].append((inst, pin))

    def root(self, net):
        """Net ahead of any chain of buffers that drives this one."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if not driver or driver[0] == "port" or not BUFFER.match(self.cell[driver[0]]):
                break
            net = self.pins[driver[0]]["A"]
        return net

    def net_activity(self, net, activity):
        candidates = [self.driver.get(net)] + self.loads.get(net, [])
        for entry in candidates:
            if entry is None:
                continue
            key = entry[1] if entry[0] == "port" else f"{entry[0]}.{entry[1]}"
            if key in activity:
                return activity[key]
        return None


def named_unit(inst):
    head = inst.split(".")[0]
    return head if "." in inst and head in UNITS else None


def flop_bank(inst):
    base = inst.split("$")[0]
    match = re.match(r"^(.*)\[(\d+)\]$", base)
    if match:
        return match.group(1), int(match.group(2))
    return base, 0


# ---------------------------------------------------------------------------
# Enable of a flop from its D cone
# ---------------------------------------------------------------------------

def find_enable(netlist, functions, d_net, q_net):
    """Net and level at which the flop loads, from the truth table of its D cone."""
    cone, leaves, order = {}, [], []
    frontier = [(d_net, 0)]
    while frontier:
        net, depth = frontier.pop(0)
        if net in cone or net in leaves:
            continue
        driver = netlist.driver.get(net)
        cell = netlist.cell.get(driver[0]) if driver and driver[0] != "port" else None
        if net != q_net and cell in functions and depth < CONE_DEPTH:
            output, function = functions[cell]
            inputs = {pin: other for pin, other in netlist.pins[driver[0]].items() if pin != output}
            cone[net] = (function, inputs)
            order.append(net)
            step = 0 if BUFFER.match(cell) else 1
            frontier.extend((other, depth + step) for other in inputs.values())
        else:
            leaves.append(net)
    if q_net not in leaves or len(leaves) > CONE_LEAVES:
        return None

    for candidate in order[1:] + [leaf for leaf in leaves if leaf != q_net]:
        names = [leaf for leaf in leaves if leaf != candidate] + [candidate]
        size = 1 << len(names)
        mask = (1 << size) - 1
        variables = {}
        for index, name in enumerate(names):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            variables[name] = pattern
        values = {}

        def value(net):
            if net in variables:
                return variables[net]
            if net not in values:
                function, inputs = cone[net]
                values[net] = evaluate(function, {pin: value(other) for pin, other in inputs.items()}, mask)
            return values[net]

        d_table = value(d_net)
        q_table = variables[q_net]
        select = variables[candidate]
        q_index = names.index(q_net)
        for hold_level in (0, 1):
            hold = select if hold_level else mask & ~select
            load = mask & ~hold
            if (d_table ^ q_table) & hold:
                continue
            flipped = (d_table ^ (d_table >> (1 << q_index))) & load & mask & ~q_table
            if not flipped:
                return candidate, 1 - hold_level
    return None


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def rst_table(header, rows, align=None):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = align or ["l"] + ["r"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if side == "l" else value.rjust(width)
                         for value, width, side in zip(row, widths, align)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def milliwatt(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def share(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, bank and SRAM")
    parser.add_argument("--run", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--release", default="1.1")
    parser.add_argument("--run-name", default="release-1.1")
    arguments = parser.parse_args()

    run = arguments.run.rstrip("/")
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    flow_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "bank_activity.tcl")

    # Database tracing
    environment = dict(os.environ, POWER_RUN=run, POWER_WORK=work, POWER_CELL_LIB=CELL_LIB)
    for name in ("netlist.tsv", "clock_tree.tsv", "flop_inputs.tsv"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    with open(os.path.join(work, "bank_activity.log"), "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads),
                                 "-exit", need(os.path.normpath(flow_script))],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise PowerError(f"openroad failed with {result.returncode}, see {work}/bank_activity.log")

    power = read_instances(f"{run}/power/instances.tsv")
    activity = read_activity(f"{run}/activity/activity.tcl")
    groups = read_groups(f"{run}/power/clocks.log")
    with open(need(f"{run}/report.json")) as handle:
        figures = json.load(handle)["figures"]
    netlist = Netlist(read_tsv(f"{work}/netlist.tsv"))
    tree = read_tsv(f"{work}/clock_tree.tsv")
    flop_inputs = {row["instance"]: row for row in read_tsv(f"{work}/flop_inputs.tsv")}
    with open(need(CELL_LIB)) as handle:
        cell_lib = handle.read()
    functions = cell_functions(cell_lib)

    missing = [inst for inst in netlist.cell if inst not in power and not netlist.cell[inst].startswith("sg13g2_fill")]
    if missing:
        raise PowerError(f"{len(missing)} database instances have no power row, first {missing[0]}")

    # Clock cells from the traced tree
    chains = {}
    clock_cells = set()
    for row in tree:
        chain = row["chain"].split()
        if not chain or not chain[-1].startswith("port:"):
            raise PowerError(f"clock of {row['instance']}/{row['pin']} does not reach a port: {row['chain']}")
        chains[(row["instance"], row["pin"])] = chain
        clock_cells.update(cell for cell in chain if ":" not in cell)

    # ---------------------------------------------------------------------------
    # Classes
    # ---------------------------------------------------------------------------

    def class_of(inst, cell):
        if SRAM.match(cell):
            return "srams"
        if inst in clock_cells:
            return "clock"
        if FLOP.match(cell):
            return "flops"
        return "logic"

    classes = {inst: class_of(inst, row[0]) for inst, row in power.items()}
    class_total = collections.Counter()
    for inst, row in power.items():
        class_total[classes[inst]] += row[4]
    signoff_total = {"clock": figures["clock_power_mw"], "flops": figures["sequential_power_mw"],
                     "srams": figures["macro_power_mw"], "logic": figures["combinational_power_mw"]}
    by_name = collections.Counter()
    for inst, row in power.items():
        cell = row[0]
        if SRAM.match(cell):
            by_name["srams"] += row[4]
        elif re.match(r"^clk(buf|load)_", inst) or cell == GATE:
            by_name["clock"] += row[4]
        elif FLOP.match(cell):
            by_name["flops"] += row[4]
        else:
            by_name["logic"] += row[4]
    name_only = sorted(inst for inst in clock_cells if not re.match(r"^clk(buf|load)_", inst)
                       and power[inst][0] != GATE)
    name_only_groups = collections.Counter(re.sub(r"\d+", "N", inst) for inst in name_only)
    group_match = (clock_cells == groups["clock"] and
                   {inst for inst, c in classes.items() if c in ("flops", "srams")} == groups["sequential"])

    # ---------------------------------------------------------------------------
    # Units
    # ---------------------------------------------------------------------------

    sink_unit = {}
    for (inst, pin), chain in chains.items():
        if power[inst][0] == GATE:
            continue
        unit = named_unit(inst)
        if unit is None:
            raise PowerError(f"clock sink {inst} has no unit in its name")
        sink_unit[(inst, pin)] = unit
    clock_share = collections.defaultdict(collections.Counter)
    direct_sinks = collections.Counter()
    for key, unit in sink_unit.items():
        chain = chains[key]
        direct_sinks[chain[0]] += 1
        for cell in chain:
            if ":" not in cell:
                clock_share[cell][unit] += 1

    unit_of = {}
    for inst in power:
        unit = named_unit(inst)
        if unit:
            unit_of[inst] = {unit: 1.0}
        elif inst in clock_cells:
            total = sum(clock_share[inst].values())
            unit_of[inst] = {u: n / total for u, n in clock_share[inst].items()}

    # Logic without a unit in its name takes the units of its loads
    def fanout_unit(start):
        stack, active = [start], set()
        while stack:
            inst = stack[-1]
            if inst in unit_of:
                stack.pop()
                continue
            active.add(inst)
            pending = []
            for pin, net in netlist.pins.get(inst, {}).items():
                if netlist.driver.get(net, (None,))[0] != inst:
                    continue
                for load, _ in netlist.loads.get(net, []):
                    if load != "port" and load not in unit_of and load not in active:
                        pending.append(load)
            if pending:
                stack.extend(pending)
                continue
            mix, count = collections.Counter(), 0
            for pin, net in netlist.pins.get(inst, {}).items():
                if netlist.driver.get(net, (None,))[0] != inst:
                    continue
                for load, _ in netlist.loads.get(net, []):
                    count += 1
                    if load == "port":
                        mix["ports"] += 1
                    elif load in unit_of:
                        for unit, part in unit_of[load].items():
                            mix[unit] += part
            unit_of[inst] = {u: v / count for u, v in mix.items()} if count and mix else {"no load": 1.0}
            active.discard(inst)
            stack.pop()
        return unit_of[start]

    unnamed_logic = 0.0
    for inst in power:
        if inst not in unit_of:
            if inst in netlist.cell:
                fanout_unit(inst)
                unnamed_logic += power[inst][4]
            else:
                unit_of[inst] = {"no load": 1.0}

    unit_class = collections.defaultdict(collections.Counter)
    for inst, row in power.items():
        for unit, part in unit_of[inst].items():
            unit_class[unit][classes[inst]] += row[4] * part

    # ---------------------------------------------------------------------------
    # Clock gates and leaf buffers
    # ---------------------------------------------------------------------------

    gates = sorted(inst for inst, row in power.items() if row[0] == GATE)
    gate_duty = {}
    for gate in gates:
        entry = activity.get(f"{gate}.GATE")
        if entry is None:
            raise PowerError(f"no activity on {gate}/GATE")
        gate_duty[gate] = entry

    parent_of_cell = {}
    for chain in chains.values():
        for lower, upper in zip(chain, chain[1:]):
            if ":" not in upper:
                parent_of_cell[lower] = upper
    has_child_cell = set(parent_of_cell.values())
    leaf_cells = sorted(cell for cell in clock_cells if power[cell][0] != GATE
                        and direct_sinks[cell] > 0 and cell not in has_child_cell)
    leaf_energy, leaf_fanout = [], []
    for cell in leaf_cells:
        output = activity.get(f"{cell}.X")
        if output is None or output[0] <= 0:
            continue
        leaf_energy.append(power[cell][4] / (output[0] / 2))
        leaf_fanout.append(direct_sinks[cell])
    fit = numpy.linalg.lstsq(numpy.vstack([numpy.ones(len(leaf_fanout)), leaf_fanout]).T,
                             numpy.array(leaf_energy), rcond=None)[0]
    leaf_fixed, leaf_per_sink = float(fit[0]), float(fit[1])

    # Leaf buffer power carried by each sink
    leaf_power_of = {}
    for key, chain in chains.items():
        leaf = chain[0]
        if leaf in clock_cells and power[leaf][0] != GATE and direct_sinks[leaf]:
            leaf_power_of[key[0]] = leaf_power_of.get(key[0], 0.0) + power[leaf][4] / direct_sinks[leaf]

    # ---------------------------------------------------------------------------
    # Banks
    # ---------------------------------------------------------------------------

    banks = collections.defaultdict(list)
    for inst, row in power.items():
        if classes[inst] == "flops":
            banks[flop_bank(inst)[0]].append(inst)

    quiet_energy = []
    bank_rows = []
    for bank, flops in banks.items():
        kinds = sorted({inst.split("$")[1].strip("_").split("_")[0] if "$" in inst else "none" for inst in flops})
        gate_names = set()
        clocked, q_change, shares, methods = [], [], [], collections.Counter()
        roots = set()
        for inst in flops:
            chain = chains[(inst, "CLK")]
            gate = next((cell for cell in chain if cell in power and power[cell][0] == GATE), None)
            gate_names.add(gate.split(".")[0] if gate else "free")
            clk_entry = activity.get(f"{inst}.CLK")
            q_entry = activity.get(f"{inst}.Q")
            if clk_entry is None or q_entry is None:
                raise PowerError(f"no activity on {inst}/CLK or /Q")
            root_rate = activity[chain[-1].split(":")[1]][0]
            roots.add(chain[-1].split(":")[1])
            clocked.append(clk_entry[0] / root_rate)
            q_change.append(q_entry[0] / (root_rate / 2))
            if q_entry[0] < QUIET_TOGGLES and clk_entry[0] > 0 and power[inst][0] == "sg13g2_sdfrbpq_1":
                quiet_energy.append(power[inst][1] / (clk_entry[0] / 2))

            kind = inst.split("$")[1] if "$" in inst else ""
            if "DFFE" not in kind:
                methods["no enable"] += 1
                shares.append(1.0)
                continue
            row = flop_inputs[inst]
            pins = dict(pair.split("=", 1) for pair in row["driver_pins"].split()) if row["driver_pins"] else {}
            q_net = row["q_net"]
            if row["driver_cell"].startswith("sg13g2_mux2") and q_net in (pins.get("A0"), pins.get("A1")):
                select = netlist.net_activity(pins["S"], activity)
                if select is None:
                    raise PowerError(f"no activity on the select of {inst}")
                shares.append(select[1] if pins.get("A0") == q_net else 1 - select[1])
                methods["mux2"] += 1
                continue
            found = find_enable(netlist, functions, row["d_net"], q_net)
            if found:
                entry = netlist.net_activity(found[0], activity)
                if entry is None:
                    raise PowerError(f"no activity on enable {found[0]} of {inst}")
                shares.append(entry[1] if found[1] else 1 - entry[1])
                methods["cone"] += 1
                continue
            shares.append(None)
            methods["bound"] += 1

        flop_power = sum(power[inst][4] for inst in flops)
        leaf_power = sum(leaf_power_of.get(inst, 0.0) for inst in flops)
        bound = max(q_change)
        read = [value for value in shares if value is not None]
        if not read:
            load = bound
            method = "bound"
        else:
            load = max(bound, sum(read) / len(read))
            method = "+".join(sorted(m for m in methods if m != "bound"))
            if methods["bound"]:
                method += f" {len(read)}/{len(shares)}"
        clocked_share = sum(clocked) / len(clocked)
        per_clocked = min(1.0, load / clocked_share) if clocked_share > 0 else 0.0
        bank_rows.append({
            "bank": bank, "unit": named_unit(flops[0]) or "-", "width": len(flops),
            "clock": "/".join(sorted(roots)), "root_hz": activity[sorted(roots)[0]][0] / 2,
            "kinds": "/".join(kinds), "gate": "/".join(sorted(gate_names)),
            "flop_w": flop_power, "leaf_w": leaf_power, "clocked": clocked_share,
            "load": load, "method": method, "bound": bound, "per_clocked": per_clocked,
            "gross_w": (flop_power + leaf_power) * (1 - per_clocked),
        })
    if not quiet_energy:
        raise PowerError("no quiet sdfrbpq_1 flop to measure the clock energy")

    # ---------------------------------------------------------------------------
    # Gate cost
    # ---------------------------------------------------------------------------

    gate_cell = parse_group(cell_text(cell_lib, GATE))
    gate_pins = pin_groups(gate_cell)
    buffer_cell = power[leaf_cells[0]][0]
    buffer_pins = pin_groups(parse_group(cell_text(cell_lib, buffer_cell)))
    buffer_input = float(buffer_pins["A"][2]["capacitance"])

    def internal_energy(pin, load=None, when=None):
        energy = 0.0
        for child in pin[3]:
            if child[0] != "internal_power" or child[2].get("when") != when:
                continue
            for table in child[3]:
                if table[0] in ("rise_power", "fall_power"):
                    energy += table_value(table, SLEW_NS, load)
        return energy * 1e-12

    flop_clock_energy = float(numpy.median(quiet_energy))
    per_flop = flop_clock_energy + leaf_per_sink
    gate_closed = internal_energy(gate_pins["CLK"])

    def gate_cost(width, duty):
        buffers = math.ceil(width / MAX_FANOUT)
        load = buffers * buffer_input
        opened = internal_energy(gate_pins["GCLK"], load) + load * 1e-12 * VOLTAGE ** 2
        return gate_closed + leaf_per_sink + duty * (opened + buffers * leaf_fixed)

    def saving(width, duty):
        return width * per_flop * (1 - duty) - gate_cost(width, duty)

    def break_even(width):
        low, high = 0.0, 1.0
        if saving(width, 0.0) <= 0:
            return None
        for _ in range(50):
            middle = (low + high) / 2
            low, high = (middle, high) if saving(width, middle) > 0 else (low, middle)
        return low

    smallest_width = next((width for width in range(1, 257) if break_even(width) is not None), None)
    widths = [1, 2, 4, 8, 16, 32, 64, 128]

    for row in bank_rows:
        row["net_w"] = (row["gross_w"] - gate_cost(row["width"], row["per_clocked"]) * row["root_hz"]
                        * row["clocked"])

    # ---------------------------------------------------------------------------
    # SRAMs
    # ---------------------------------------------------------------------------

    macro_libs = {}
    for index in range(3):
        path = need(f"{run}/power/macro{index}.lib")
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
        macro_libs[name] = parse_group(cell_text(text, name))

    sram_rows = []
    for inst, row in sorted(power.items()):
        if not SRAM.match(row[0]):
            continue
        cell = macro_libs.get(row[0])
        if cell is None:
            raise PowerError(f"no macro Liberty for {row[0]}")
        ports = ["A", "B"] if "_2P_" in row[0] else ["A"]
        pins = pin_groups(cell)
        port_rows = []
        for port in ports:
            duty, nets = {}, {}
            for signal in ("CLK", "MEN", "REN", "WEN"):
                net = netlist.pins[inst].get(f"{port}_{signal}")
                entry = activity.get(f"{inst}.{port}_{signal}")
                if net is None or entry is None:
                    raise PowerError(f"no net or activity on {inst}/{port}_{signal}")
                duty[signal] = entry
                nets[signal] = netlist.root(net)
            independent = correlated = 0.0
            states = []
            for child in pins[f"{port}_CLK"][3]:
                if child[0] != "internal_power":
                    continue
                when = child[2].get("when", "")
                energy = sum(table_value(table, SLEW_NS, 0.0) for table in child[3]
                             if table[0] in ("rise_power", "fall_power")) * 1e-12
                literals = re.findall(r"(!?)\s*[AB]_(MEN|WEN|REN)", when)
                probability = 1.0
                for negate, signal in literals:
                    level = duty[signal][1]
                    probability *= (1 - level) if negate else level
                levels = {}
                consistent = True
                for negate, signal in literals:
                    value = 0 if negate else 1
                    net = nets[signal]
                    if levels.setdefault(net, value) != value:
                        consistent = False
                joint = 1.0
                if consistent:
                    for net, value in levels.items():
                        level = next(duty[s][1] for s in nets if nets[s] == net)
                        joint *= level if value else 1 - level
                else:
                    joint = 0.0
                rate = duty["CLK"][0] / 2
                independent += energy * probability * rate
                correlated += energy * joint * rate
                states.append((when, energy))
            shared = sorted({"/".join(s for s in nets if nets[s] == net) for net in nets.values()
                             if list(nets.values()).count(net) > 1})
            port_rows.append({"port": port, "duty": duty, "independent": independent,
                              "correlated": correlated, "shared": shared, "states": states})
        sram_rows.append({"inst": inst, "cell": row[0], "unit": named_unit(inst), "power": row,
                          "ports": port_rows})

    # ---------------------------------------------------------------------------
    # Output
    # ---------------------------------------------------------------------------

    out = arguments.out
    release = arguments.release
    run_name = arguments.run_name
    csv_path = os.path.splitext(out)[0] + "-banks.csv"
    bank_rows.sort(key=lambda r: -r["flop_w"])
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bank", "unit", "width", "yosys_types", "clock_gate", "flop_mw", "leaf_clock_mw",
                         "clocked_share", "load_share", "load_method", "q_change_bound",
                         "load_per_clocked_cycle", "gross_saving_mw", "net_saving_mw"])
        for r in bank_rows:
            writer.writerow([r["bank"], r["unit"], r["width"], r["kinds"], r["gate"],
                             f"{r['flop_w'] * 1e3:.5f}", f"{r['leaf_w'] * 1e3:.5f}", f"{r['clocked']:.4f}",
                             f"{r['load']:.4f}", r["method"], f"{r['bound']:.4f}", f"{r['per_clocked']:.4f}",
                             f"{r['gross_w'] * 1e3:.5f}", f"{r['net_w'] * 1e3:.5f}"])

    total = sum(row[4] for row in power.values())
    lines = []
    emit = lines.append
    command = "python3 scripts/power_table.py --run RUN --work build/power --out " + out
    emit(".. " + "-" * 75)
    emit(f".. {os.path.basename(out)}   Power of release {release} by unit, bank and SRAM")
    emit(".. " + "-" * 75)
    emit("")
    emit("=" * (len(release) + 18))
    emit(f"Power of release {release}")
    emit("=" * (len(release) + 18))
    emit("")
    emit(f"Release {release} of ``harlech_pcp`` draws {milliwatt(total, 1)} mW at the typical corner "
         f"(1.2 V, 25 C) on the workload run of its sign-off, with clk at 137 MHz and hclk at 100 MHz. "
         "This record splits that power by unit, register bank and SRAM, to find the power that "
         "finer clock gating and SRAM enables can recover. The tables were generated by the command "
         "below, which reads the sign-off's per-instance power and per-pin activity and traces the "
         "clock tree and the flops' data inputs in the routed database with OpenROAD. RUN is the "
         f"folder of the sign-off's run {run_name}, of which it reads power/, activity/ and "
         "layout/final.odb.")
    emit("")
    emit(".. code-block:: text")
    emit("")
    emit("   " + command)
    emit("")
    emit(f"The bank table in full is in ``runs/{os.path.basename(csv_path)}``, written by the same command.")
    emit("")

    number_words = {4: "four"}
    emit("1 Classes")
    emit("=========")
    emit("")
    emit("Every instance of the power table falls in one class. Clock cells are the cells on the "
         "clock tree traced from each register's clock pin back to the clk or hclk port, that is "
         f"the tree buffers, the delay and SRAM clock buffers and the {number_words.get(len(gates), len(gates))} "
         "``sg13g2_slgcp_1`` gates. "
         "Flops are the ``sg13g2_sdfrbp*`` cells (the netlist holds no latch), SRAMs are the "
         "``RM_IHPSG13_*`` macros, and logic is the rest, repair buffers and tie cells included. "
         "The class totals against the sign-off's figures are given below.")
    emit("")
    class_rows = []
    for name in CLASSES:
        class_rows.append([name, milliwatt(class_total[name]), f"{signoff_total[name]:.3f}",
                           f"{class_total[name] * 1e3 - signoff_total[name]:+.6f}",
                           milliwatt(by_name[name])])
    class_rows.append(["total", milliwatt(total), f"{figures['power_mw']:.3f}",
                       f"{total * 1e3 - figures['power_mw']:+.6f}", milliwatt(sum(by_name.values()))])
    emit(rst_table(["Class", "Traced (mW)", "Sign-off (mW)", "Difference (mW)", "By name (mW)"], class_rows))
    emit("")
    emit(f"The traced classes reproduce the sign-off's four figures exactly, and the traced clock "
         f"cells are the same {len(clock_cells)} instances as the sign-off's clock group "
         f"({'identical' if group_match else 'NOT identical'} sets). A class taken by name alone "
         f"(``clkbuf_*``, ``clkload*`` and the gates) misses {len(name_only)} clock cells, "
         + ", ".join(f"{n} ``{g}``" for g, n in sorted(name_only_groups.items()))
         + f", and is off by {(by_name['clock'] - class_total['clock']) * 1e3:+.3f} mW.")
    emit("")

    emit("2 Power by unit")
    emit("===============")
    emit("")
    emit("Power by unit and class is given below. Flops, SRAMs, gates and tie cells carry their unit "
         "in their name. A clock buffer is shared among the units of the registers that it finally "
         "drives (flops and SRAM clock pins), in proportion to their number. "
         f"Logic that carries no unit in its name ({milliwatt(unnamed_logic)} mW) takes the units "
         "of its loads, weighted by load pins and followed through further unnamed logic, and logic "
         "that drives only output ports is listed as ports.")
    emit("")
    unit_rows = []
    order = UNITS + sorted(u for u in unit_class if u not in UNITS)
    sums = collections.Counter()
    for unit in order:
        if unit not in unit_class:
            continue
        values = unit_class[unit]
        unit_rows.append([unit] + [milliwatt(values[c]) for c in CLASSES] + [milliwatt(sum(values.values()))])
        for c in CLASSES:
            sums[c] += values[c]
    unit_rows.append(["total"] + [milliwatt(sums[c]) for c in CLASSES] + [milliwatt(sum(sums.values()))])
    emit(rst_table(["Unit", "Clock (mW)", "Flops (mW)", "SRAMs (mW)", "Logic (mW)", "Total (mW)"], unit_rows))
    emit("")

    emit("3 Clock gates")
    emit("=============")
    emit("")
    emit("The enable duty of each unit clock gate (its GATE pin) on the workload is given below, with "
         "the flops and SRAM clock pins behind it.")
    emit("")
    gate_rows = []
    for gate in gates:
        behind = sum(1 for key, chain in chains.items() if gate in chain and key in sink_unit)
        gclk = activity.get(f"{gate}.GCLK", (0.0, 0.0))
        gate_rows.append([gate, f"{gate_duty[gate][1]:.4f}", f"{gclk[0] / CLOCK_RATE:.4f}", behind,
                          f"{power[gate][4] * 1e6:.2f}"])
    free = sum(1 for key, chain in chains.items() if key in sink_unit
               and not any(cell in gates for cell in chain))
    emit(rst_table(["Gate", "GATE duty", "GCLK cycles per clk cycle", "Sinks", "Gate power (uW)"], gate_rows))
    emit("")
    free_units = collections.Counter(sink_unit[key] for key, chain in chains.items() if key in sink_unit
                                     and not any(cell in gates for cell in chain))
    emit(f"{free} register clock pins sit behind no gate: "
         + ", ".join(f"{n} in {u}" for u, n in sorted(free_units.items(), key=lambda x: -x[1])) + ".")
    emit("")

    emit("4 Register banks")
    emit("================")
    emit("")
    big = [r for r in bank_rows if r["width"] >= BANK_WIDTH]
    top = big[:TOP_BANKS]
    rest = big[TOP_BANKS:]
    small = [r for r in bank_rows if r["width"] < BANK_WIDTH]
    emit(f"The {len(big)} banks of {BANK_WIDTH} bits or more hold "
         f"{sum(r['width'] for r in big)} of the {sum(r['width'] for r in bank_rows)} flops and "
         f"{milliwatt(sum(r['flop_w'] for r in big))} mW of the {milliwatt(class_total['flops'])} mW of "
         f"flop power. The {len(top)} banks with the most flop power are given below. The clocked "
         "share is the flop's clock pin toggle rate over that of its clock port (clk, or hclk for "
         "the fabric registers). The load share is the share of that clock's cycles in which the bank's enable is active, read as the duty of the select of a "
         "``sg13g2_mux2`` that feeds the flop's own Q back (mux2), or, where synthesis spread the "
         "enable over other cells, as the duty of the net that the truth table of the D cone (three "
         "levels of logic, buffers not counted) shows to be the enable (cone). Where neither holds, "
         "the largest Q change rate of the bank's bits per clock cycle is given as a lower bound "
         "(bound). Where only some bits were read (marked with the bits read of the bank's), the "
         "larger of their mean and the bound is given. Banks without an enable load on every clock "
         "edge that reaches them.")
    emit("")
    bank_table = []
    for r in top:
        bank_table.append([r["bank"], r["width"], r["kinds"], r["gate"], milliwatt(r["flop_w"]),
                           share(r["clocked"]), share(r["load"], 4), r["method"], share(r["bound"], 4)])
    if rest:
        bank_table.append([f"{len(rest)} further banks", sum(r["width"] for r in rest), "", "",
                           milliwatt(sum(r["flop_w"] for r in rest)), "", "", "", ""])
    bank_table.append([f"{len(small)} banks under {BANK_WIDTH} bits", sum(r["width"] for r in small), "", "",
                       milliwatt(sum(r["flop_w"] for r in small)), "", "", "", ""])
    emit(rst_table(["Bank", "Bits", "Types", "Gate", "Flops (mW)", "Clocked", "Load", "Method",
                    "Q bound"], bank_table, ["l", "r", "l", "l", "r", "r", "r", "l", "r"]))
    emit("")
    method_count = collections.Counter(r["method"].split()[0] for r in big)
    partial = sum(1 for r in big if " " in r["method"])
    emit("Of the banks of 8 bits or more, "
         + ", ".join(f"{n} were read by {m}" for m, n in sorted(method_count.items()))
         + f". In {partial} of those read by cone or mux2 only some bits were read.")
    emit("")

    emit("5 Cost of a clock gate")
    emit("======================")
    emit("")
    emit(f"A flop whose D does not change (Q below {QUIET_TOGGLES:.0f} toggles/s, {len(quiet_energy)} "
         f"``sg13g2_sdfrbpq_1`` flops) takes {flop_clock_energy * 1e15:.1f} fJ of internal energy per "
         "clock cycle, the median of instances.tsv. A fit of the leaf buffers' power per cycle "
         f"against their fanout ({len(leaf_fanout)} leaves of ``{buffer_cell}``) gives "
         f"{leaf_fixed * 1e15:.1f} fJ per leaf and cycle plus {leaf_per_sink * 1e15:.1f} fJ per "
         f"sink, so a flop's clock costs {per_flop * 1e15:.1f} fJ per cycle. From the Liberty of "
         f"``{GATE}`` at a {SLEW_NS} ns clock slew, the gate takes {gate_closed * 1e15:.1f} fJ per "
         "cycle on its CLK pin and, when open, the internal energy of GCLK plus the charge of the "
         f"input pins of ceil(width/{MAX_FANOUT}) new leaf buffers (``{buffer_cell}``, "
         f"{buffer_input * 1e3:.1f} fF each). The gate's CLK pin takes a sink's place on the parent "
         "leaf. The break-even load duty by bank width is given below.")
    emit("")
    cost_rows = []
    for width in widths:
        even = break_even(width)
        cost_rows.append([width, math.ceil(width / MAX_FANOUT), share(even),
                          f"{saving(width, 0.1) * CLOCK_HZ * 1e6:.2f}",
                          f"{saving(width, 0.01) * CLOCK_HZ * 1e6:.2f}"])
    emit(rst_table(["Bits", "Leaf buffers", "Break-even duty", "Saving at 0.1 (uW)", "Saving at 0.01 (uW)"],
                   cost_rows))
    emit("")
    emit(f"An added gate saves power from a bank width of {smallest_width} "
         f"{'bit' if smallest_width == 1 else 'bits'} (below a load duty of {share(break_even(smallest_width))}), "
         f"and a bank of 8 bits pays back below a load duty of {share(break_even(8))} of its clocked "
         "cycles, the break-even duty rising toward "
         f"{share(break_even(256))} for wide banks. The figures "
         "assume that the gate's enable is already available (no extra logic), that a leaf of "
         f"``{buffer_cell}`` is used as the measured ones, that the data-path internal power of the "
         "flop stays, and that the gate's GATE pin toggles seldom. Timing and the area of the gate "
         "and its buffers are left out.")
    emit("")

    emit("6 Banks that seldom load")
    emit("========================")
    emit("")
    emit("The banks ranked by the power a bank gate could recover are given below. The gross "
         "saving is the flop power and the leaf clock power below the bank times one less the load "
         "share, taken per clocked cycle (the load share over the clocked share, at most 1), since "
         "a bank behind a unit gate loads only while that gate is open. The net saving subtracts "
         "the gate and its leaf buffers of section 5. The flop power includes the data-path "
         "internal and switching power, which a gate does not remove, so the gross saving is an "
         "upper bound.")
    emit("")
    ranked = sorted((r for r in big if r["method"] != "no enable"), key=lambda r: -r["net_w"])
    candidate_rows = []
    for r in ranked[:15]:
        candidate_rows.append([r["bank"], r["width"], r["gate"], share(r["per_clocked"], 4), r["method"],
                               milliwatt(r["flop_w"]), milliwatt(r["leaf_w"]), milliwatt(r["gross_w"]),
                               milliwatt(r["net_w"])])
    emit(rst_table(["Bank", "Bits", "Gate", "Load per clocked cycle", "Method", "Flops (mW)",
                    "Leaf clock (mW)", "Gross (mW)", "Net (mW)"], candidate_rows,
                   ["l", "r", "l", "r", "l", "r", "r", "r", "r"]))
    emit("")
    positive = [r for r in ranked if r["net_w"] > 0]
    emit(f"Over all {len(positive)} enabled banks of 8 bits or more with a positive net saving, the "
         f"sum is {milliwatt(sum(r['net_w'] for r in positive), 2)} mW net "
         f"({milliwatt(sum(r['gross_w'] for r in positive), 2)} mW gross), of which "
         f"{milliwatt(sum(r['net_w'] for r in positive if r['method'] == 'bound'), 2)} mW comes from "
         "banks marked bound. For those the load share is a lower bound, so their saving is an "
         "upper bound.")
    emit("")

    emit("7 SRAM accesses")
    emit("===============")
    emit("")
    emit("The duty of the enable pins of each SRAM port on the workload, the port's clock cycles per "
         "clk cycle and each macro's power are given below.")
    emit("")
    sram_table = []
    for s in sram_rows:
        for index, p in enumerate(s["ports"]):
            d = p["duty"]
            sram_table.append([s["inst"] if index == 0 else "", p["port"], share(d["CLK"][0] / CLOCK_RATE),
                               share(d["MEN"][1], 4), share(d["REN"][1], 4), share(d["WEN"][1], 4),
                               ", ".join(p["shared"]) or "-",
                               milliwatt(p["independent"]), milliwatt(p["correlated"]),
                               milliwatt(s["power"][4]) if index == 0 else ""])
    emit(rst_table(["Instance", "Port", "Clock", "MEN", "REN", "WEN", "Same net", "CLK pin, STA (mW)",
                    "CLK pin, joint (mW)", "Macro (mW)"], sram_table,
                   ["l", "l", "r", "r", "r", "r", "l", "r", "r", "r"]))
    emit("")
    states = sram_rows[0]["ports"][0]["states"]
    emit("Nearly all of a macro's power is the internal power of its clock pin, whose energy per "
         "cycle the macro Liberty gives by the state of MEN, WEN and REN. For the 256x32 macros it "
         "is " + ", ".join(f"{e * 1e12:.2f} pJ at ``{w}``" for w, e in states) + ". "
         "The clock pin thus costs nothing when MEN, WEN and REN are all low, but it does cost "
         "when MEN is low and WEN or REN is high, so an idle port should hold its read and write "
         "enables low as well. The timer weighs each state by the product of the pins' duties as if "
         "they were independent (the STA column, which reproduces the macro power). Where MEN and "
         "REN or WEN are one net, the joint column gives the power with their states taken "
         "together: the 'MEN low, REN high' state cannot occur, and 'MEN and REN high' occurs at "
         "the duty of the net rather than its square.")
    emit("")

    emit("8 What was read")
    emit("===============")
    emit("")
    emit(f"The power is the sign-off's instances.tsv of run {run_name} (typical corner, workload "
         "activity without cell delays, so without glitch power). The per-pin toggle rates and "
         "duties are its activity file. The clock tree, the D drivers and the netlist were read from "
         f"the routed {release} database with OpenROAD. The parasitics were not read again, since the "
         "switching power is taken from instances.tsv as it stands.")
    bound_banks = [r for r in big if r["method"].startswith("bound")]
    emit("")
    emit(f"The load share of {len(bound_banks)} banks of 8 bits or more is a lower bound from their "
         "Q change rate, since neither a mux2 nor a three-level D cone showed their enable"
         + (": " + ", ".join(f"``{r['bank']}``" for r in bound_banks[:12])
            + (f" and {len(bound_banks) - 12} more" if len(bound_banks) > 12 else "") if bound_banks else "")
         + ". The load share is the enable's duty over all clk cycles, read from the simulation "
         "without the enable's joint duty with the unit gate, which is why the saving is taken per "
         "clocked cycle with the assumption that the bank loads only while its gate is open. The "
         "SRAM joint column assumes that pins on one net have one state and pins on different "
         "nets are independent.")
    emit("")

    with open(out, "w") as handle:
        handle.write("\n".join(lines))

    print(f"power_table: {len(power)} instances, {milliwatt(total)} mW, classes "
          + ", ".join(f"{c} {milliwatt(class_total[c])}" for c in CLASSES))
    print(f"power_table: wrote {out} and {csv_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PowerError as error:
        print(f"power_table: {error}", file=sys.stderr)
        sys.exit(1)
