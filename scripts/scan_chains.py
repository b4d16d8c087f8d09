# ---------------------------------------------------------------------------
# scan_chains.py   Scan chain tracing in a placed netlist
# ---------------------------------------------------------------------------

import argparse
import re
import sys

SCAN_FLOP  = re.compile(r"^sg13g2_sdf")
BUFFER     = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER   = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
PIN        = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
HEADER     = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)

    cells   = {}
    loads   = {}
    drivers = {}
    ports   = set()
    module_seen = False

    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            if module_seen:
                raise NetlistError("more than one module in the netlist")
            module_seen = True
            continue
        if keyword in ("input", "output"):
            for name in statement.split(None, 1)[1].split(","):
                name = name.strip()
                if name.startswith("["):
                    low_high, name = name.split("]", 1)
                    high, low = (int(v) for v in low_high[1:].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name.strip()}[{bit}]")
                else:
                    ports.add(name)
            continue
        if keyword in ("wire", "endmodule"):
            continue
        if keyword == "assign":
            raise NetlistError(f"assign statements are not traced: {statement[:80]}")

        match = HEADER.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        master, instance, body = match.groups()
        instance = net_name(instance)
        pins = {}
        for pin, net in PIN.findall(body):
            if not net:
                continue
            pins[pin] = net_name(net)
        cells[instance] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO") or pin.endswith("_DOUT"):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    if not module_seen or not cells:
        raise NetlistError("no module or no cells found")
    return cells, loads, drivers, ports


def scan_targets(net, cells, loads, inverted, depth=0):
    """Scan data pins and scan_out ports reached from net through buffers."""
    if depth > 16:
        raise NetlistError(f"buffer tree too deep at {net}")
    targets = []
    if net.startswith("scan_out["):
        targets.append(("port", net, inverted))
    for instance, pin in loads.get(net, []):
        master, pins = cells[instance]
        if SCAN_FLOP.match(master) and pin == "SCD":
            targets.append(("flop", instance, inverted))
        elif BUFFER.match(master) and pin == "A" and "X" in pins:
            targets += scan_targets(pins["X"], cells, loads, inverted, depth + 1)
        elif INVERTER.match(master) and pin == "A" and "Y" in pins:
            targets += scan_targets(pins["Y"], cells, loads, not inverted, depth + 1)
    return targets


def clock_port(net, cells, drivers, ports):
    for _ in range(64):
        if net in ports:
            return net
        if net not in drivers:
            raise NetlistError(f"clock net {net} has no driver")
        instance, _ = drivers[net]
        master, pins = cells[instance]
        if CLOCK_GATE.match(master):
            net = pins["CLK"]
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins["A"]
        else:
            raise NetlistError(f"clock net {net} is driven by {master} {instance}")
    raise NetlistError(f"clock net {net} reaches no port")


def trace_chain(index, cells, loads, drivers, ports):
    net      = f"scan_in[{index}]"
    inverted = False
    flops    = []
    seen     = set()
    clocks   = set()

    while True:
        targets = scan_targets(net, cells, loads, inverted)
        if len(targets) != 1:
            found = ", ".join(t[1] for t in targets) or "nothing"
            raise NetlistError(f"chain {index}: {net} reaches {found} after {len(flops)} flops")
        kind, name, inverted = targets[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise NetlistError(f"chain {index} ends on {name}")
            break
        if name in seen:
            raise NetlistError(f"chain {index} loops at {name}")
        seen.add(name)
        flops.append(name)
        _, pins = cells[name]
        clocks.add(clock_port(pins["CLK"], cells, drivers, ports))
        if "Q" not in pins:
            raise NetlistError(f"chain {index}: {name} has no Q net")
        net = pins["Q"]

    if len(clocks) != 1:
        raise NetlistError(f"chain {index} has flops on {sorted(clocks)}")
    return clocks.pop(), flops, inverted


def read_report(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "clock", "flops"]:
        raise NetlistError(f"{path} has no chain table header")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise NetlistError(f"unparsed report line: {line}")
        chains[int(fields[0])] = (fields[1], int(fields[2]))
    return chains


def main(arguments):
    parser = argparse.ArgumentParser(prog="scan_chains.py")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="scan chain report to compare with")
    options = parser.parse_args(arguments)

    try:
        cells, loads, drivers, ports = read_netlist(options.netlist)
        traced = {}
        for index in range(options.chains):
            clock, flops, inverted = trace_chain(index, cells, loads, drivers, ports)
            traced[index] = (clock, len(flops), inverted)

        scan_flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
        on_chains = sum(length for _, length, _ in traced.values())
        if on_chains != scan_flops:
            raise NetlistError(f"{on_chains} of {scan_flops} scan flops lie on chains")

        if options.report:
            reported = read_report(options.report)
            if sorted(reported) != sorted(traced):
                raise NetlistError(f"report lists chains {sorted(reported)}, netlist has {sorted(traced)}")
            for index, (clock, length, _) in traced.items():
                if reported[index] != (clock, length):
                    raise NetlistError(f"chain {index}: report {reported[index]}, netlist {(clock, length)}")
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    for index, (clock, length, inverted) in traced.items():
        print(f"chain {index} clock {clock} flops {length} invert {int(inverted)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
