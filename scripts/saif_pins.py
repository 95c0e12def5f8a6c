#!/usr/bin/env python3
"""Rewrites a net-level SAIF of a gate-level simulation as pin-level SAIF: every leaf cell pin takes the
activity of its net, which is what the power analysis reads."""
import argparse
import re
import sys

import scan_chains


def tokens(text):
    return re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text)


def tree(text):
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        raise ValueError("not a SAIF file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def scope_nets(node):
    """Nets of one SAIF instance and its child instances by name."""
    nets, children = {}, {}
    for item in node[2:] if len(node) > 2 else []:
        if not isinstance(item, list):
            continue
        if item[0] == "NET":
            for entry in item[1:]:
                nets[unescape(entry[0])] = entry[1:]
        elif item[0] == "INSTANCE":
            children[unescape(item[1])] = item
    return nets, children


def escape_instance(name):
    """Instance names as the timer keeps them: brackets of a flat name escaped, other characters as
    they are, since the reader looks instances up without unescaping them."""
    return name.replace("[", "\\[").replace("]", "\\]")


def entry_text(name, values):
    return "(" + escape(name) + " " + " ".join("(" + " ".join(value) + ")" for value in values) + ")"


def unknown(values):
    """A net that was X or Z for the whole window: no level time and no toggles."""
    times = {value[0]: value[1] for value in values if len(value) == 2}
    return times.get("T0") == "0" and times.get("T1") == "0"


def convert(modules, module_name, node, out, counts):
    module = scan_chains.resolved(modules, modules[module_name])
    nets, children = scope_nets(node)
    counts["nets"] += len(nets)
    counts["unknown"] += sum(1 for values in nets.values() if unknown(values))
    ports = [bit for direction in ("input", "output", "inout") for bit in module.port_bits(direction)]
    out.append("(NET")
    out += [entry_text(port, nets[port]) for port in ports if port in nets]
    out.append(")")
    for instance, (master, pins) in module.instances.items():
        if master in modules:
            if instance not in children:
                counts["missing scopes"].append(instance)
                continue
            out.append(f"(INSTANCE {escape(instance)}")
            convert(modules, master, children[instance], out, counts)
            out.append(")")
            continue
        found = [(pin, nets[net]) for pin, net in pins.items() if net is not None and net in nets]
        counts["pins"] += len(found)
        counts["unmatched"] += sum(1 for pin, net in pins.items() if net is not None and net not in nets)
        if found:
            out.append(f"(INSTANCE {escape_instance(instance)} (NET " + " ".join(entry_text(pin, values) for pin, values in found) + "))")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True, help="module of the netlist at the scope")
    parser.add_argument("--scope", required=True, help="instance path of that module in the SAIF, such as hacc_tb/dut")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        root = tree(open(args.saif).read())
        modules = scan_chains.parse(args.netlists)
    except (OSError, ValueError, scan_chains.Failed) as error:
        print(f"FAIL activity pins: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL activity pins: no module {args.top}")
        return 1
    header = [item for item in root[1:] if isinstance(item, list) and item[0] != "INSTANCE"]
    node = root
    path = args.scope.split("/")
    for name in path:
        _, children = scope_nets(node) if node is not root else ({}, {unescape(i[1]): i for i in root[1:]
                                                                       if isinstance(i, list) and i[0] == "INSTANCE"})
        if name not in children:
            print(f"FAIL activity pins: no instance {name} of {args.scope} in {args.saif}")
            return 1
        node = children[name]

    counts = {"pins": 0, "unmatched": 0, "nets": 0, "unknown": 0, "missing scopes": []}
    body = []
    convert(modules, args.top, node, body, counts)
    if counts["missing scopes"]:
        print(f"FAIL activity pins: no activity for instances {', '.join(counts['missing scopes'][:4])}")
        return 1
    with open(args.output, "w") as handle:
        handle.write("(SAIFILE\n")
        for item in header:
            handle.write("(" + " ".join(part if isinstance(part, str) else "" for part in item) + ")\n")
        for name in path:
            handle.write(f"(INSTANCE {escape(name)}\n")
        handle.write("\n".join(body) + "\n")
        handle.write(")" * len(path) + "\n)\n")
    print(f"{args.output}: {counts['pins']} cell pins from their nets, {counts['unmatched']} pins on nets without activity, "
          f"{counts['unknown']} of {counts['nets']} nets unknown for the whole window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
