#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist and writes a shift testbench for them."""
import argparse
import json
import os
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
GATE = re.compile(r"sg13g2_and2_\d+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Failed(Exception):
    pass


def net_name(text):
    """A connection as one net name, or None for a concatenation, constant or open pin."""
    text = text.strip()
    if not text or text.startswith("{") or re.match(r"\d*'[bhdo]", text):
        return None
    match = re.fullmatch(rf"({IDENTIFIER})\s*(\[\d+\])?", text)
    if not match:
        return None
    name = match.group(1)
    if name.startswith("\\"):
        name = name[1:]
    return name + (match.group(2) or "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (name, direction, msb, lsb)
        self.instances = {}        # name -> (master, {pin: net or None})
        self.assigns = []          # (left, right)

    def port_bits(self, direction):
        found = []
        for name, kind, msb, lsb in self.ports:
            if kind != direction:
                continue
            if msb is None:
                found.append(name)
            else:
                step = -1 if msb >= lsb else 1
                found += [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return found


def parse(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failed(f"missing netlist {path}")
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(body.group(1))
            statements = body.group(3).split(";")
            for statement in statements:
                statement = statement.strip()
                if not statement:
                    continue
                declared = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
                if declared:
                    kind, msb, lsb, names = declared.groups()
                    for name in re.split(r"\s*,\s*", names.strip()):
                        module.ports.append((name.lstrip("\\").strip(), kind,
                                             None if msb is None else int(msb), None if lsb is None else int(lsb)))
                    continue
                if re.match(r"(wire|reg|supply[01]|tri)\b", statement):
                    continue
                assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if assigned:
                    module.assigns.append((net_name(assigned.group(1)), net_name(assigned.group(2))))
                    continue
                instance = re.match(rf"({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
                if not instance:
                    raise Failed(f"{path}: cannot read statement '{statement[:80]}' in module {module.name}")
                master, name, connections = instance.groups()
                pins = dict(re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S))
                module.instances[name.lstrip("\\")] = (master, pins)
            modules[module.name] = module
    return modules


def split_bits(text):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        parts = re.findall(rf"{IDENTIFIER}\s*(?:\[\d+\])?|\d*'[bhdo][0-9a-fA-FxXzZ_]+", text[1:-1])
        return [net_name(part) for part in parts]
    return [net_name(text)]


def resolved(modules, module):
    """A module whose pins are single nets: a block's bus pins are split into bits, in the order of
    its port declaration."""
    if getattr(module, "resolved", False):
        return module
    for instance, (master, pins) in list(module.instances.items()):
        bits = {}
        if master in modules:
            widths = {port[0]: port for port in modules[master].ports}
            for pin, value in pins.items():
                name, kind, msb, lsb = widths.get(pin, (pin, None, None, None))
                if msb is None:
                    bits[pin] = net_name(value)
                    continue
                nets = split_bits(value)
                step = -1 if msb >= lsb else 1
                indices = list(range(msb, lsb + step, step))
                if len(nets) == 1 and nets[0] is not None and "[" not in nets[0]:
                    nets = [f"{nets[0]}[{i}]" for i in indices]
                if len(nets) != len(indices):
                    raise Failed(f"{module.name}: pin {pin} of {instance} has {len(nets)} bits, its port {len(indices)}")
                bits.update({f"{pin}[{i}]": net for i, net in zip(indices, nets)})
        else:
            for pin, value in pins.items():
                nets = split_bits(value)
                if len(nets) == 1:
                    bits[pin] = nets[0]
                else:
                    bits.update({f"{pin}[{len(nets) - 1 - i}]": net for i, net in enumerate(nets)})
        module.instances[instance] = (master, bits)
    module.resolved = True
    return module


class Tracer:
    """Chains of one module, through scan flops, buffers, inverters, the scan output gates and the
    chains of its submodules."""

    def __init__(self, modules, name, scan_in="scan_in", scan_out="scan_out"):
        self.modules = modules
        self.module = resolved(modules, modules[name])
        self.scan_in, self.scan_out = scan_in, scan_out
        self.loads = {}
        self.drivers = {}
        for instance, (master, pins) in self.module.instances.items():
            outputs = self.output_pins(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs:
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        # assign left = right: the right-hand net also reaches the left
        self.aliases = {}
        for left, right in self.module.assigns:
            if left and right:
                self.aliases.setdefault(right, []).append(left)
        self.outputs = set(self.module.port_bits("output"))
        self.subchains = {}
        self.subtracers = {}

    def output_pins(self, master):
        if master in self.modules:
            return set(self.modules[master].port_bits("output"))
        if SCAN_FLOP.match(master) or master.startswith("sg13g2_dfrbp"):
            return {"Q", "Q_N"}
        if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            return {"GCLK"}
        if master.startswith("RM_IHPSG13"):
            return {"A_DOUT"}
        return {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

    def clock_source(self, net):
        """The input port that a clock net comes from, through the tree's buffers, inverters and clock
        gates, or None."""
        inputs = set(self.module.port_bits("input"))
        sources = {left: right for left, right in self.module.assigns if left and right}
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in inputs:
                return net
            if net in sources:
                net = sources[net]
                continue
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            master, pins = self.module.instances[drivers[0][0]]
            if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                net = pins.get("CLK")
            elif PASS_CELL.match(master) or INVERTER.match(master):
                net = pins.get("A")
            else:
                return None
        return None

    def flop_clock(self, flop):
        """The port that clocks a flop, given as instance or block/.../instance."""
        if "/" in flop:
            instance, inner = flop.split("/", 1)
            master, pins = self.module.instances[instance]
            self.submodule_chains(master)
            port = self.subtracers[master].flop_clock(inner)
            return self.clock_source(pins.get(port)) if port else None
        return self.clock_source(self.module.instances[flop][1].get("CLK"))

    def flop_order(self, chain):
        """The chain's flops from scan input to scan output, those of blocks by their full names."""
        order = []
        for link in chain["links"]:
            instance = link.split("/", 1)[0]
            if "/" in link and instance in self.module.instances and self.module.instances[instance][0] in self.modules:
                master = self.module.instances[instance][0]
                inner = self.submodule_chains(master)[link.split("/", 1)[1]]
                order += [f"{instance}/{flop}" for flop in self.subtracers[master].flop_order(inner)]
            else:
                order.append(link)
        return order

    def submodule_chains(self, master):
        if master not in self.subchains:
            tracer = Tracer(self.modules, master, self.scan_in, self.scan_out)
            self.subtracers[master] = tracer
            self.subchains[master] = {chain["input"]: chain for chain in tracer.chains()}
        return self.subchains[master]

    def next_links(self, net):
        """Scan loads that a net reaches through buffers and inverters: (kind, where, net after, inverted)."""
        found, seen, front = [], set(), [(net, False)]
        while front:
            current, inverted = front.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith(self.scan_out + "["):
                found.append(("port", current, None, inverted))
            for alias in self.aliases.get(current, []):
                front.append((alias, inverted))
            for instance, pin in self.loads.get(current, []):
                master, pins = self.module.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    after = pins.get("Q")
                    flipped = inverted
                    if after is None and pins.get("Q_N"):
                        after, flipped = pins["Q_N"], not inverted
                    found.append(("flop", instance, after, flipped))
                elif PASS_CELL.match(master) and pin == "A":
                    front.append((pins.get("X"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    front.append((pins.get("Y"), not inverted))
                elif GATE.match(master) and pin in ("A", "B") and self.reaches_output(pins.get("X")):
                    front.append((pins.get("X"), inverted))
                elif master in self.modules:
                    chain = self.submodule_chains(master).get(pin)
                    if chain and chain["output"]:
                        after = pins.get(chain["output"])
                        found.append(("block", f"{instance}/{pin}", after, inverted != chain["inverted"]))
                    elif pin.startswith(self.scan_in + "["):
                        found.append(("block", f"{instance}/{pin}", None, inverted))
        return found

    def reaches_output(self, net):
        seen, front = set(), [net]
        while front:
            current = front.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                return True
            front += self.aliases.get(current, [])
            for instance, pin in self.loads.get(current, []):
                master, pins = self.module.instances[instance]
                if PASS_CELL.match(master) and pin == "A":
                    front.append(pins.get("X"))
                elif INVERTER.match(master) and pin == "A":
                    front.append(pins.get("Y"))
        return False

    def chains(self):
        inputs = sorted((bit for bit in self.module.port_bits("input") if bit.startswith(self.scan_in + "[")),
                        key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)))
        traced = []
        for start in inputs:
            links, faults, net, inverted = [], [], start, False
            length = 0
            end = None
            while True:
                found = self.next_links(net)
                if not found:
                    faults.append(f"chain from {start} ends after {length} flops at net {net}, reaching no scan flop or {self.scan_out}")
                    break
                if len(found) > 1:
                    faults.append(f"chain from {start} forks after {length} flops at net {net} into "
                                  + ", ".join(where for _, where, _, _ in found[:4]))
                    break
                kind, where, after, flipped = found[0]
                if kind == "port":
                    end, inverted = where, flipped
                    break
                if where in links:
                    faults.append(f"chain from {start} loops at {where}")
                    break
                links.append(where)
                if kind == "block":
                    instance, bit = where.split("/", 1)
                    master = self.module.instances[instance][0]
                    length += self.submodule_chains(master)[bit]["length"]
                else:
                    length += 1
                net, inverted = after, flipped
            traced.append({"input": start, "output": end, "length": length, "inverted": inverted,
                           "links": links, "faults": faults})
        return traced

    def scan_flops(self):
        flops = {name for name, (master, _) in self.module.instances.items() if SCAN_FLOP.match(master)}
        for name, (master, _) in self.module.instances.items():
            if master in self.modules:
                flops |= {f"{name}/{flop}" for flop in Tracer(self.modules, master).scan_flops()}
        return flops


def covered_flops(tracer, chains):
    covered = []
    for chain in chains:
        for link in chain["links"]:
            if "/" in link and link.split("/", 1)[0] in tracer.module.instances and \
                    tracer.module.instances[link.split("/", 1)[0]][0] in tracer.modules:
                instance, bit = link.split("/", 1)
                master = tracer.module.instances[instance][0]
                inner = tracer.submodule_chains(master)[bit]
                covered += [f"{instance}/{flop}" for flop in inner["links"]]
            else:
                covered.append(link)
    return covered


# SHIFT PATTERN
def pattern(longest):
    """Alternating bits over the longest chain, a walking one and a walking zero, then a 7-bit LFSR
    sequence, so that exactly one shift matches."""
    bits = [(i + 1) % 2 for i in range(longest + 1)]
    bits += [0] * 24 + [1] + [0] * 24
    bits += [1] * 24 + [0] + [1] * 24
    state = 0x5B
    for _ in range(127):
        bits.append(state & 1)
        feedback = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | feedback) & 0x7F
    return bits


def sv_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_bench(path, module, chains, clocks, resets, period_ns, bench_top):
    bits = pattern(max(chain["length"] for chain in chains))
    index = lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1))
    lines = ["`timescale 1ns/1ps", "", f"module {bench_top};"]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int PATTERN_BITS = {len(bits)};")
    lines.append(f"  localparam realtime HALF_PERIOD = {period_ns / 2:.3f};")
    literal = "".join(str(b) for b in reversed(bits))
    lines.append(f"  localparam bit [PATTERN_BITS-1:0] PATTERN = {len(bits)}'b{literal};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};")
    lines.append("  localparam int SCAN_IN [CHAINS] = '{" + ", ".join(str(index(c["input"])) for c in chains) + "};")
    lines.append("  localparam int SCAN_OUT [CHAINS] = '{" + ", ".join(str(index(c["output"])) for c in chains) + "};")
    lines.append("  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(c["inverted"])) for c in chains) + "};")
    lines.append("")
    connections = []
    for name, kind, msb, lsb in module.ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {'logic' if kind == 'input' else 'wire'} {width}{sv_name(name)};")
        connections.append(f".{sv_name(name)}({sv_name(name)})")
    lines.append("")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  # CLOCKS".replace("#", "//"))
    lines.append("  initial begin")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append("    forever begin")
    lines.append("      #(HALF_PERIOD);")
    lines += [f"      {clock} = ~{clock};" for clock in clocks]
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // SHIFT")
    lines.append("  int errors = 0;")
    lines.append("  int first_good [CHAINS];")
    lines.append("  logic observed;")
    lines.append("  logic expected;")
    lines.append("")
    lines.append("  initial begin")
    held = {"scan_en": "1'b1", "test_mode": "1'b1"}
    held.update({reset: "1'b1" for reset in resets})
    for name, kind, msb, lsb in module.ports:
        if kind == "input" and name not in clocks:
            lines.append(f"    {sv_name(name)} = {held.get(name, '0')};")
    longest = max(c["length"] for c in chains)
    lines.append("    foreach (first_good[c]) first_good[c] = -1;")
    lines.append("    #1;")
    lines.append(f"    for (int cycle = 0; cycle < PATTERN_BITS + {longest}; cycle++) begin")
    lines.append("      if (cycle > 0) @(negedge " + clocks[0] + ");")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        observed = scan_out[SCAN_OUT[c]];")
    lines.append("        if (cycle >= LENGTH[c] && cycle - LENGTH[c] < PATTERN_BITS) begin")
    lines.append("          expected = PATTERN[cycle - LENGTH[c]] ^ INVERTED[c];")
    lines.append("          if (observed !== expected) begin")
    lines.append("            if (errors < 20)")
    lines.append("              $display(\"SCAN MISMATCH chain %0d (scan_in[%0d] to scan_out[%0d], %0d flops) cycle %0d: %b, expected %b\",")
    lines.append("                       c, SCAN_IN[c], SCAN_OUT[c], LENGTH[c], cycle, observed, expected);")
    lines.append("            errors++;")
    lines.append("          end else if (first_good[c] < 0) first_good[c] = cycle;")
    lines.append("        end")
    lines.append("      end")
    lines.append("      for (int c = 0; c < CHAINS; c++)")
    lines.append("        scan_in[SCAN_IN[c]] = cycle < PATTERN_BITS ? PATTERN[cycle] : 1'b0;")
    lines.append("    end")
    lines.append("    for (int c = 0; c < CHAINS; c++)")
    lines.append("      $display(\"SCAN chain %0d scan_in[%0d] to scan_out[%0d]: %0d flops, %0d pattern bits\",")
    lines.append("               c, SCAN_IN[c], SCAN_OUT[c], LENGTH[c], PATTERN_BITS);")
    lines.append("    if (errors == 0) $display(\"BENCH PASS\");")
    lines.append("    else begin")
    lines.append("      $error(\"%0d scan output bits differ from the pattern\", errors);")
    lines.append("      $display(\"BENCH FAIL (%0d errors)\", errors);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(bits)


def write_list(path, tracer, chains):
    """Writes the chain list and returns its faults: a chain whose flops are not all on one clock."""
    faults, blocks = [], []
    lines = [f"# scan chains of {tracer.module.name}, traced from its netlist by scripts/scan_chains.py",
             "# shift with scan_en = 1 and test_mode = 1; flops are listed from scan input to scan output",
             "# chain scan_in scan_out clock length inverted"]
    for number, chain in enumerate(chains):
        order = tracer.flop_order(chain)
        clocks = sorted({str(tracer.flop_clock(flop)) for flop in order})
        if len(clocks) != 1 or clocks[0] == "None":
            faults.append(f"chain from {chain['input']} has flops on clocks {', '.join(clocks)}")
        if len(order) != chain["length"]:
            faults.append(f"chain from {chain['input']} lists {len(order)} flops of {chain['length']}")
        lines.append(f"chain {number} {chain['input']} {chain['output']} {'/'.join(clocks)} {len(order)} "
                     f"{'yes' if chain['inverted'] else 'no'}")
        blocks.append(order)
    for number, order in enumerate(blocks):
        lines.append("")
        lines.append(f"flops {number}")
        lines += [f"{position} {flop}" for position, flop in enumerate(order)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", help="design description with the clocks and resets")
    parser.add_argument("--period-ns", type=float, default=50.0, help="shift clock period")
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--bench-top", default="scan_flush_tb")
    parser.add_argument("--json", help="chains as traced")
    parser.add_argument("--list", help="chain list for integration: ports, clock, length and flop order")
    args = parser.parse_args()

    try:
        modules = parse(args.netlists)
        if args.top not in modules:
            raise Failed(f"no module {args.top} in {', '.join(args.netlists)}")
        tracer = Tracer(modules, args.top)
        chains = tracer.chains()
        if not chains:
            raise Failed(f"{args.top} has no scan_in port")
        design = json.load(open(args.design)) if args.design else None
    except (Failed, OSError, ValueError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    faults = [fault for chain in chains for fault in chain["faults"]]
    flops = tracer.scan_flops()
    covered = covered_flops(tracer, chains)
    if len(covered) != len(set(covered)):
        faults.append("a scan flop is on two chains")
    missing = flops - set(covered)
    if missing:
        faults.append(f"{len(missing)} of {len(flops)} scan flops are on no chain, such as {sorted(missing)[0]}")
    outputs = [chain["output"] for chain in chains if chain["output"]]
    if len(outputs) != len(set(outputs)):
        faults.append("two chains end at the same scan output")
    for chain in chains:
        print(f"chain {chain['input']} -> {chain['output'] or 'open'}: {chain['length']} flops"
              + (" inverted" if chain["inverted"] else ""))
    print(f"{len(chains)} chains, {len(covered)} of {len(flops)} scan flops on them")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump([{k: v for k, v in chain.items() if k != "links"} for chain in chains], handle, indent=1)
    if args.list and not faults:
        faults += write_list(args.list, tracer, chains)
    if args.bench:
        if design is None:
            print("FAIL scan chains: the bench needs --design for its clocks and resets")
            return 1
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])]
        ports = {port[0] for port in tracer.module.ports}
        absent = [name for name in clocks + resets + ["scan_en", "test_mode", "scan_out"] if name not in ports]
        if absent:
            print(f"FAIL scan chains: {args.top} has no port {', '.join(absent)}")
            return 1
        # An open chain is still shifted, so that the simulation shows where it stops.
        shifted = [chain for chain in chains if chain["output"] or chain["length"]]
        for chain in shifted:
            if not chain["output"]:
                chain["output"] = chain["input"].replace("scan_in", "scan_out")
        bits = write_bench(args.bench, tracer.module, shifted, clocks, resets, args.period_ns, args.bench_top)
        print(f"bench {args.bench}: {bits} pattern bits at {args.period_ns} ns")
    for fault in faults:
        print(f"FAIL scan chains: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
