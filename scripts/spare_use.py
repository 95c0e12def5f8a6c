"""Spare cells that a metal-only change has put to use, from the components and nets of a DEF."""
import re
from collections import defaultdict

SPARE = re.compile(r"spare_(\d+)_\w+_\d+")
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
TIE = re.compile(r"sg13g2_tie(hi|lo)")
FLOP = re.compile(r"sg13g2_sdfrbp_\d+")
# A free flop keeps its clock and its scan link, so these never mark it as used
FLOP_STANDBY = {"CLK", "SCE", "SCD"}
# Cells that the flow puts on a scan link: buffers, inverters and the gate before a scan output
LINK_CELL = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+|and2_\d+)")
GATE = re.compile(r"spare_gate_(\d+)")
GATE_CELL = re.compile(r"(spare_gate_\d+)(?:_(tielo|tiehi))?")
GATE_MASTERS = {None: "sg13g2_slgcp_1", "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}


def net_pins(text):
    """Every pin of each net, from a DEF's text: {net: [(instance, pin)]}, ports as instance PIN."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    pins_of = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        pins = [(inst.replace("\\", ""), pin)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        pins_of[head.group(1).replace("\\", "")] = pins
    return pins_of


def pin_nets(pins_of):
    return {connection: net for net, pins in pins_of.items() for connection in pins}


def chain_link_only(net, masters, pins_of, net_of):
    """Whether a flop's Q net, through the flow's cells on it, ends on scan inputs or scan outputs alone."""
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in pins_of.get(net, []):
            if pin == "SCD" or pin in OUTPUTS or (inst == "PIN" and pin.startswith("scan_out")):
                continue
            master = masters.get(inst, "")
            output = [(inst, name) for name in ("X", "Y") if (inst, name) in net_of]
            link = LINK_CELL.fullmatch(master) and not SPARE.fullmatch(inst) and pin == "A" and output
            if link and (not master.startswith("sg13g2_and2") or inst.startswith("scan_out_gate_")):
                nets.append(net_of[output[0]])
                continue
            return False
    return True


def used_spares(masters, pins_of):
    """Spare cells in use and why: {instance: reason}. masters gives each instance's master.

    A spare is used when an input leaves its group's tie nets or an output drives anything. A tie cell's
    output may drive its own group's cells, and a flop's Q may drive its scan link.
    """
    group_of = {name: match.group(1) for name in masters if (match := SPARE.fullmatch(name))}
    net_of = pin_nets(pins_of)
    tie_nets = defaultdict(set)
    for (inst, pin), net in net_of.items():
        if inst in group_of and TIE.fullmatch(masters[inst]) and pin in OUTPUTS:
            tie_nets[group_of[inst]].add(net)

    used = {}
    for (inst, pin), net in sorted(net_of.items()):
        if inst not in group_of or inst in used:
            continue
        group, master = group_of[inst], masters[inst]
        others = [(other, other_pin) for other, other_pin in pins_of[net] if (other, other_pin) != (inst, pin)]
        if FLOP.fullmatch(master) and pin in FLOP_STANDBY:
            continue
        if pin not in OUTPUTS:
            if net not in tie_nets[group]:
                used[inst] = f"{pin} on {net}"
        elif TIE.fullmatch(master):
            outside = [f"{other}/{other_pin}" for other, other_pin in others if group_of.get(other) != group]
            if outside:
                used[inst] = f"{pin} drives {outside[0]}"
        elif FLOP.fullmatch(master) and pin == "Q":
            if not chain_link_only(net, masters, pins_of, net_of):
                used[inst] = f"Q drives {net} beyond the scan link"
        elif others:
            used[inst] = f"{pin} drives {net}"
    return used


def spare_gates(masters, pins_of):
    """Each spare clock gate and whether it is in use, and what is wrong with any: ({gate: in_use}, [fault]).

    A gate is left while its tielo alone drives GATE and in use once its tiehi does. The tie that is
    off GATE drives nothing.
    """
    net_of = pin_nets(pins_of)
    cells = defaultdict(dict)
    for name, master in masters.items():
        match = GATE_CELL.fullmatch(name)
        if match:
            cells[match.group(1)][match.group(2)] = master
    gates = {}
    faults = []
    for gate in sorted(cells):
        wrong = [f"{gate}{'_' + role if role else ''} is {cells[gate].get(role, 'missing')}, not {master}"
                 for role, master in GATE_MASTERS.items() if cells[gate].get(role) != master]
        if wrong:
            faults += wrong
            continue
        enable = net_of.get((gate, "GATE"))
        drivers = [pin for pin in pins_of.get(enable, []) if pin[1] in OUTPUTS or pin[1] == "GCLK" or pin[0] == "PIN"]
        if drivers == [(f"{gate}_tielo", "L_LO")]:
            gates[gate], spare = False, (f"{gate}_tiehi", "L_HI")
        elif drivers == [(f"{gate}_tiehi", "L_HI")]:
            gates[gate], spare = True, (f"{gate}_tielo", "L_LO")
        else:
            driven = ", ".join("/".join(pin) for pin in drivers) or "nothing"
            faults.append(f"{gate} has GATE on {enable}, driven by {driven}, not by its own tielo or tiehi")
            continue
        loads = [pin for pin in pins_of.get(net_of.get(spare), []) if pin != spare]
        if loads:
            faults.append(f"{'/'.join(spare)} drives {'/'.join(loads[0])} while off its gate")
    return gates, faults
