#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

BUFFER_CELLS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")
CLOCK_GATE_CELLS = re.compile(r"^ICG")
SCAN_FLOP_CELLS = re.compile(r"^SDF")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


# Read one net or constant at a position
def net_reference(items, position):
    kind, value = items[position]
    if kind == "number":
        return "const:" + value, position + 1
    if kind != "name":
        raise NetlistError(f"expected a net, found '{value}'")
    position += 1
    if position + 2 < len(items) and items[position] == ("mark", "[") and items[position + 2] == ("mark", "]"):
        value = f"{value}[{items[position + 1][1]}]"
        position += 3
    return value, position


# Read the ports, instances and assigns of the top
def read_netlist(path, top):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise NetlistError(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise NetlistError(f"module {top} has no endmodule")
    body = text[start.end():end]
    header_end = body.find(";")
    ports = {}
    instances = {}
    assigns = []
    for statement in body[header_end + 1:].split(";"):
        items = list(tokens(statement))
        if not items:
            continue
        keyword = items[0][1]
        if keyword in ("input", "output", "inout"):
            width = None
            position = 1
            if items[1] == ("mark", "["):
                width = (int(items[2][1]), int(items[4][1]))
                position = 6
            for kind, value in items[position:]:
                if kind == "name":
                    if width is None:
                        ports[value] = keyword
                    else:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{value}[{bit}]"] = keyword
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            target, position = net_reference(items, 1)
            if items[position] != ("mark", "="):
                raise NetlistError(f"cannot read the assign to {target}")
            source, position = net_reference(items, position + 1)
            if position != len(items):
                raise NetlistError(f"the assign to {target} is more than one net")
            assigns.append((target, source))
        else:
            if len(items) < 3 or items[1][0] != "name" or items[2] != ("mark", "("):
                raise NetlistError(f"cannot read the statement starting '{statement.strip()[:80]}'")
            cell, name = keyword, items[1][1]
            pins = {}
            position = 3
            while position < len(items) and items[position] != ("mark", ")"):
                if items[position] == ("mark", ","):
                    position += 1
                    continue
                if items[position] != ("mark", ".") or items[position + 2] != ("mark", "("):
                    raise NetlistError(f"instance {name} has a connection that is not by name")
                pin = items[position + 1][1]
                if items[position + 3] == ("mark", ")"):
                    position += 4
                    continue
                position += 3
                if items[position] == ("mark", "{"):
                    bits = []
                    position += 1
                    while items[position] != ("mark", "}"):
                        if items[position] == ("mark", ","):
                            position += 1
                            continue
                        net, position = net_reference(items, position)
                        bits.append(net)
                    position += 1
                    for bit, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{bit}]"] = net
                else:
                    net, position = net_reference(items, position)
                    pins[pin] = net
                if items[position] != ("mark", ")"):
                    raise NetlistError(f"instance {name} pin {pin} is not a net or a concatenation")
                position += 1
            instances[name] = (cell, pins)
    return ports, instances, assigns


class Design:
    def __init__(self, ports, instances, assigns):
        self.ports = ports
        self.instances = instances
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {}
        for target, source in assigns:
            self.aliases.setdefault(source, []).append(target)
            self.drivers.setdefault(target, ("assign", source))

    def cell(self, name):
        return self.instances[name][0]

    # Follow a chain net to its next scan inputs and outputs
    def chain_next(self, net):
        reached = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                reached.append(("port", net, inversions))
            for target in self.aliases.get(net, []):
                queue.append((target, inversions))
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                output = self.instances[name][1].get("Y")
                if pin == "SI" and SCAN_FLOP_CELLS.match(cell):
                    reached.append(("flop", name, inversions))
                elif pin == "A" and output and BUFFER_CELLS.match(cell):
                    queue.append((output, inversions))
                elif pin == "A" and output and INVERTER_CELLS.match(cell):
                    queue.append((output, inversions + 1))
        return reached

    # Trace a clock net back to its port
    def clock_root(self, net, cache):
        path = []
        for _ in range(64):
            if net in cache:
                break
            if self.ports.get(net) == "input":
                cache[net] = net
                break
            driver = self.drivers.get(net)
            path.append(net)
            if driver is None:
                cache[net] = None
                break
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell, pins = self.instances[name]
            if BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell):
                net = pins.get("A")
            elif CLOCK_GATE_CELLS.match(cell):
                net = pins.get("CLK")
            else:
                cache[net] = None
                break
            if net is None:
                break
        root = cache.get(net)
        for step in path:
            cache[step] = root
        return root


# Trace every chain from its scan input
def trace(design, chain_count, spare_prefix):
    chains = []
    faults = []
    on_chain = set()
    clock_cache = {}
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        if design.ports.get(port) != "input":
            faults.append(f"chain {index}: the netlist has no input {port}")
            continue
        flops = []
        clocks = set()
        inversions = 0
        net = port
        end = None
        while True:
            reached = design.chain_next(net)
            if len(reached) != 1:
                names = ", ".join(item[1] for item in reached[:4]) or "nothing"
                faults.append(f"chain {index}: after {len(flops)} flops the chain reaches {len(reached)} ends ({names})")
                break
            kind, name, steps = reached[0]
            inversions += steps
            if kind == "port":
                end = name
                break
            if name in on_chain:
                faults.append(f"chain {index}: flop {name} is on a chain twice")
                break
            on_chain.add(name)
            flops.append(name)
            pins = design.instances[name][1]
            clocks.add(design.clock_root(pins.get("CLK", ""), clock_cache) or "no port")
            net = pins.get("QN")
            inversions += 1
            if net is None:
                faults.append(f"chain {index}: flop {name} drives nothing from QN")
                break
        if end is None:
            continue
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends at {end}")
        if len(clocks) != 1 or "no port" in clocks:
            faults.append(f"chain {index}: flops run on {', '.join(sorted(clocks)) or 'no clock'}")
        chains.append((index, sorted(clocks), flops, inversions % 2))
    scan_flops = [name for name, (cell, _) in design.instances.items() if SCAN_FLOP_CELLS.match(cell)]
    spares = [name for name in scan_flops if name.startswith(spare_prefix)]
    for name in spares:
        if name in on_chain:
            faults.append(f"spare flop {name} is on a chain")
    loose = [name for name in scan_flops if name not in on_chain and not name.startswith(spare_prefix)]
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    return chains, faults, len(scan_flops) - len(spares), len(spares)


# Read the fabric chains from the constraints
def fabric_chains(sdc_path):
    with open(sdc_path) as channel:
        match = re.search(r"^\s*set\s+fabric_chains\s+\{([0-9 ]*)\}", channel.read(), flags=re.M)
    if not match:
        raise NetlistError(f"{sdc_path} sets no fabric_chains")
    return {int(word) for word in match.group(1).split()}


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="jet_finder")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scan-sdc", required=True, help="constraints that name the fabric chains")
    parser.add_argument("--fabric-clock", default="clk_fab")
    parser.add_argument("--core-clock", default="clk_core")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare flops, which stay off the chains")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the bench's chain plusargs")
    arguments = parser.parse_args()

    try:
        print(f"scan_chains: reading {arguments.netlist}", flush=True)
        design = Design(*read_netlist(arguments.netlist, arguments.top))
        fabric = fabric_chains(arguments.scan_sdc)
    except NetlistError as error:
        print(f"scan_chains: {error}")
        print("scan_chains: FAIL")
        return 2
    print(f"scan_chains: {len(design.instances)} instances, tracing {arguments.chains} chains", flush=True)
    chains, faults, scan_flops, spare_flops = trace(design, arguments.chains, arguments.spare_prefix)
    print(f"scan_chains: {spare_flops} spare flops left off the chains", flush=True)

    # Check each chain's clock
    for index, clocks, flops, _ in chains:
        wanted = arguments.fabric_clock if index in fabric else arguments.core_clock
        if clocks != [wanted]:
            faults.append(f"chain {index}: runs on {', '.join(clocks)}, the constraints give it {wanted}")
        if not flops:
            faults.append(f"chain {index}: holds no flop")

    # Write the report and the bench's plusargs
    lines = [f"{'chain':>5}  {'clock':<10} {'length':>6}  scan_out"]
    plusargs = []
    for index, clocks, flops, inverted in chains:
        lines.append(f"{index:>5}  {','.join(clocks):<10} {len(flops):>6}  {'inverted' if inverted else 'same'}")
        plusargs += [f"+chain_length_{index}={len(flops)}", f"+chain_inverted_{index}={inverted}"]
    lines.append(f"{sum(len(chain[2]) for chain in chains)} of {scan_flops} scan flops on {len(chains)} chains")
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(lines + faults) + "\n")
    with open(arguments.plusargs, "w") as channel:
        channel.write("\n".join(plusargs) + "\n")
    for line in lines:
        print(f"scan_chains: {line}")
    for fault in faults:
        print(f"scan_chains: fault: {fault}")
    if faults or len(chains) != arguments.chains:
        print("scan_chains: FAIL")
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
