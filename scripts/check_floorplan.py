#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import sys
import tomllib

UTILIZATION = 53.0
UTILIZATION_BAND = 1.0
CHANNEL_LIMIT = 30.0
SAD_ELEMENTS = {7, 9, 10, 13}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = {"hacc_partition": 2, "hacc": 5}
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


class Failed(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Failed(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def settings(path):
    """Variables of a flow configuration, with $(NAME) expanded from earlier ones or the environment."""
    values = {}
    text = read(path).replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match and not re.search(r"\$\(\w+ ", match.group(2)):
            name, value = match.groups()
            value = re.sub(r"\$\((\w+)\)", lambda ref: values.get(ref.group(1), os.environ.get(ref.group(1), "")),
                           value.strip())
            if "?=" in line:
                value = os.environ.get(name, value)
            values[name] = value
    return values


def parse_def(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if name and layer and place and not re.search(r"USE (POWER|GROUND)", entry):
            pins[name.group(1).replace("\\", "")] = (layer.group(1), float(place.group(1)) / units,
                                                      float(place.group(2)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                nets[name.group(1).replace("\\", "")] = [(c.replace("\\", ""), p) for c, p in
                                                         re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return {"die": die, "components": components, "pins": pins, "nets": nets}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", read(path), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def bits(pins, prefix):
    found = [(int(re.search(r"\[(\d+)\]", name).group(1)), name) for name in pins if name.startswith(prefix + "[")]
    return [name for _, name in sorted(found)]


class Check:
    def __init__(self, level):
        self.level = level
        self.faults = []
        self.figures = []

    def expect(self, condition, message):
        if not condition:
            self.faults.append(message)

    # UTILIZATION
    # The band sizes the outline until it is frozen. From RTL freeze the limits hold the outline as a goal
    # on die_area_um2, the die must lie within it, and the utilization that later RTL gives is reported.
    def utilization(self, report, config, frozen):
        found = re.findall(r"Design area ([0-9.]+) um\^2", report)
        if not found:
            raise Failed("no design area in the placement report")
        x0, y0, x1, y1 = [float(v) for v in config["CORE_AREA"].split()]
        percent = 100 * float(found[-1]) / ((x1 - x0) * (y1 - y0))
        if frozen is None:
            self.expect(abs(percent - UTILIZATION) <= UTILIZATION_BAND,
                        f"utilization {percent:.2f}% is outside {UTILIZATION} +/- {UTILIZATION_BAND}")
        else:
            x0, y0, x1, y1 = [float(v) for v in config["DIE_AREA"].split()]
            area = (x1 - x0) * (y1 - y0)
            low, high = frozen
            self.expect(low <= area <= high, f"die area {area:.0f} um2 is outside the frozen outline's {low} to {high}")
            self.figures.append(f"outline frozen at {x1 - x0:.2f} x {y1 - y0:.2f} um")
        return percent

    # KEEP-OUTS
    def keepouts(self, design, sizes, halo):
        macros = [(name, self.box(c, sizes)) for name, c in design["components"].items() if c[0] in self.macro_masters]
        for name, component in design["components"].items():
            if component[0] in self.macro_masters or component[0] not in sizes:
                continue
            cx0, cy0, cx1, cy1 = self.box(component, sizes)
            for macro, (mx0, my0, mx1, my1) in macros:
                if cx0 < mx1 + halo and mx0 - halo < cx1 and cy0 < my1 + halo and my0 - halo < cy1:
                    self.faults.append(f"cell {name} lies within {halo} um of macro {macro}")
                    break

    @staticmethod
    def box(component, sizes):
        master, _, x, y, orient = component
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    # PINS
    def side(self, design, names, edge):
        x0, y0, x1, y1 = design["die"]
        for name in names:
            if name not in design["pins"]:
                self.faults.append(f"pin {name} is not placed")
                continue
            _, x, y = design["pins"][name]
            at = {"south": abs(y - y0) < 2, "north": abs(y - y1) < 2, "west": abs(x - x0) < 2,
                  "east": abs(x - x1) < 2}[edge]
            self.expect(at, f"pin {name} is not on the {edge} edge")

    def lanes(self, design, lanes, in_width, out_width):
        """Lane order west to east, each lane's input bits in one group beside its output bits."""
        pins = design["pins"]
        spans = []
        for lane in range(lanes):
            ins = [pins[f"hist_in_data[{in_width * lane + b}]"][1] for b in range(in_width)
                   if f"hist_in_data[{in_width * lane + b}]" in pins]
            outs = [pins[f"hist_out_data[{out_width * lane + b}]"][1] for b in range(out_width)
                    if f"hist_out_data[{out_width * lane + b}]" in pins]
            if len(ins) != in_width or len(outs) != out_width:
                self.faults.append(f"lane {lane} has pins missing")
                return []
            self.expect(max(ins) < min(outs) or max(outs) < min(ins),
                        f"lane {lane}: input and output bits are interleaved")
            spans.append((min(ins + outs), max(ins + outs)))
        for lane in range(1, lanes):
            self.expect(spans[lane - 1][1] < spans[lane][0], f"lane {lane} is not east of lane {lane - 1}")
        return spans

    # SCAN CHAINS
    def chains(self, design, expected):
        components = design["components"]
        pin_net = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                pin_net[(component, pin)] = net
        scan_flops = {name for name, c in components.items() if c[0].startswith("sg13g2_sdfrbp")}
        by_scd = {}
        for flop in scan_flops:
            if (flop, "SCD") in pin_net:
                by_scd.setdefault(pin_net[(flop, "SCD")], []).append(flop)
        gates = [name for name, c in components.items() if name.startswith("scan_out_gate_")]
        self.expect(len(gates) == expected, f"{len(gates)} scan chains, expected {expected}")
        loads = {}
        for (component, pin), net in pin_net.items():
            loads.setdefault(net, []).append((component, pin))

        def passes(component, pin):
            """The output net of a buffer, delay cell or inverter driven at its input (repair after the tree
            puts inverter pairs on scan links; the shift simulation checks the data)."""
            master = components.get(component, ("",))[0]
            if pin != "A":
                return None
            if re.match(r"sg13g2_(buf|dlygate|dlyb)", master):
                return pin_net.get((component, "X"))
            if re.match(r"sg13g2_inv_", master):
                return pin_net.get((component, "Y"))
            return None

        def walk(net):
            """Every net that the net reaches through buffers, delay cells and inverters."""
            seen, front, found = set(), [net], []
            while front:
                current = front.pop(0)
                if current is None or current in seen:
                    continue
                seen.add(current)
                found.append(current)
                for component, pin in loads.get(current, []):
                    following = passes(component, pin)
                    if following is not None:
                        front.append(following)
            return found

        def next_link(net):
            """The scan flop whose SCD the net reaches, directly or through buffers and inverters."""
            for current in walk(net):
                if len(by_scd.get(current, [])) == 1:
                    return by_scd[current][0]
            return None

        def reaches(net, target):
            return target is not None and target in walk(net)

        covered = set()
        for gate in gates:
            index = gate.rsplit("_", 1)[1]
            net = pin_net.get(("PIN", f"scan_in[{index}]"))
            length = 0
            flop = next_link(net)
            while flop is not None and flop not in covered and length <= len(scan_flops):
                covered.add(flop)
                length += 1
                net = pin_net.get((flop, "Q"))
                flop = next_link(net)
            self.expect(net is not None and reaches(net, pin_net.get((gate, "A"))),
                        f"chain {index} does not run from scan_in[{index}] to its gate ({length} flops)")
            self.expect(reaches(pin_net.get(("PIN", "test_mode")), pin_net.get((gate, "B"))),
                        f"chain {index}: the scan output is not gated by test_mode")
        self.expect(covered == scan_flops, f"{len(scan_flops - covered)} scan flops are on no chain")

    # ROUTING LAYERS
    def layers(self, config):
        low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
        self.expect(high == "Metal5", f"signals reach {high}, not Metal5")
        self.expect(low in SIGNAL_LAYERS, f"lowest signal layer {low} is not one of {SIGNAL_LAYERS}")


def check_partition(check, design, config):
    check.macro_masters = {config["HACC_BANK_MASTER"]}
    banks = {name: c for name, c in design["components"].items() if c[0] == config["HACC_BANK_MASTER"]}
    check.expect(len(banks) == 4, f"{len(banks)} banks, expected 4")
    order = []
    for pattern in config["HACC_BANK_ORDER"].split():
        matched = [name for name in banks if fnmatch.fnmatchcase(name, pattern)]
        check.expect(len(matched) == 1, f"bank pattern {pattern} matches {len(matched)} instances")
        order += matched[:1]
    for name, wanted in zip(order, ["MX", "R0", "MX", "R0"]):
        got = ORIENT.get(banks[name][4], banks[name][4])
        check.expect(got == wanted, f"bank {name} is {got}, expected {wanted}")
    heights = [banks[name][3] for name in order]
    check.expect(heights == sorted(heights), "banks are not stacked A lo, B lo, A hi, B hi from the south")

    hist = bits(design["pins"], "hist_in_data") + bits(design["pins"], "hist_out_data") + ["hist_in_valid"]
    check.side(design, hist, "south")
    north = [n for n in design["pins"] if n.startswith(("zone_", "bist_", "scan_")) or
             n in ("clk", "rst_n", "clock_enable", "test_mode")]
    check.expect(len(north) == 39, f"{len(north)} descriptor, control and test pins, expected 39")
    check.side(design, north, "north")
    spans = check.lanes(design, 8, 12, 16)
    if spans and "hist_in_valid" in design["pins"]:
        x = design["pins"]["hist_in_valid"][1]
        check.expect(spans[3][1] < x < spans[4][0], "hist_in_valid is not between lanes 3 and 4")


def check_top(check, design, config, root, sizes):
    check.macro_masters = set(config["HACC_TOP_MACRO_MASTERS"].split()) | {config["HACC_PARTITION_MASTER"]}
    components = design["components"]
    die = design["die"]
    partitions = sorted((c[2], name) for name, c in components.items() if c[0] == config["HACC_PARTITION_MASTER"])
    check.expect(len(partitions) == 4, f"{len(partitions)} partitions, expected 4")
    check.expect([name for _, name in partitions] == sorted(name for _, name in partitions),
                 "partitions are not in name order west to east")

    # CHANNELS
    if config["HACC_PARTITION_MASTER"] not in sizes:
        raise Failed(f"no LEF size of {config['HACC_PARTITION_MASTER']}")
    boxes = [Check.box(components[name], sizes) for _, name in partitions]
    widths = [east[0] - west[2] for west, east in zip(boxes, boxes[1:])]
    for (_, west), (_, east), width in zip(partitions, partitions[1:], widths):
        check.expect(0 < width <= CHANNEL_LIMIT + 1e-6,
                     f"channel between {west} and {east} is {width:.2f} um, limit {CHANNEL_LIMIT} um")
    check.figures.append("channels " + ", ".join(f"{width:.2f}" for width in widths) + " um")
    for _, name in partitions:
        check.expect(abs(components[name][3] - die[1] - float(config["HACC_PARTITION_BOTTOM"])) < 3.78,
                     f"partition {name} is not {config['HACC_PARTITION_BOTTOM']} um above the south edge")
    for pattern in config["HACC_TOP_MACRO_ORDER"].split():
        matched = [n for n, c in components.items() if c[0] in config["HACC_TOP_MACRO_MASTERS"].split()
                   and fnmatch.fnmatchcase(n, pattern)]
        check.expect(len(matched) == 1, f"top macro pattern {pattern} matches {len(matched)} instances")
        for name in matched:
            check.expect(ORIENT.get(components[name][4]) == "R0", f"macro {name} does not face south")
    tops = [(c[2], n) for n, c in components.items() if c[0] in config["HACC_TOP_MACRO_MASTERS"].split()]
    names_west_to_east = [n for _, n in sorted(tops)]
    wanted = [next((n for n in names_west_to_east if fnmatch.fnmatchcase(n, p)), None)
              for p in config["HACC_TOP_MACRO_ORDER"].split()]
    check.expect(names_west_to_east == wanted, "top macros are not motion store, frame 0, 1, 2 west to east")

    pins = design["pins"]
    hist = bits(pins, "hist_in_data") + bits(pins, "hist_out_data") + ["hist_in_valid", "hist_out_valid"]
    intensity = [n for n in pins if n.startswith("intensity_")]
    check.side(design, hist + intensity, "south")
    ahb = [n for n in pins if re.match(r"h(sel|addr|trans|write|size|wdata|ready|readyout|resp|rdata|clk|resetn)\b", n)
           or n == "irq"]
    check.side(design, ahb, "west")
    check.side(design, ["clk", "rst_n"], "north")
    check.side(design, [n for n in pins if n.startswith("scan_")] + ["test_mode"], "east")
    spans = check.lanes(design, 32, 12, 16)
    if spans:
        for name in ("hist_in_valid", "hist_out_valid"):
            if name in pins:
                check.expect(spans[15][1] < pins[name][1] < spans[16][0], f"{name} is not between lanes 15 and 16")
        check.expect(all(pins[n][1] > spans[31][1] for n in intensity), "intensity pins are not east of lane 31")

    # SAD_ELEMENTS as the top's RTL sets it and as synthesis may override it
    text = read(os.path.join(root, "rtl", "hacc.sv"))
    found = re.search(r"parameter\s+(?:int\s+)?SAD_ELEMENTS\s*=\s*(\d+)", text)
    values = [int(found.group(1))] if found else []
    for extra in ("tools/synth.mk", "designs/hacc.json"):
        path = os.path.join(root, extra)
        if os.path.isfile(path):
            values += [int(v) for v in re.findall(r"SAD_ELEMENTS\W{1,4}(\d+)", read(path))]
    check.expect(bool(values), "SAD_ELEMENTS is not set in rtl/hacc.sv")
    for value in values:
        check.expect(value in SAD_ELEMENTS, f"SAD_ELEMENTS is {value}, not one of {sorted(SAD_ELEMENTS)}")


def frozen_outline(level, root):
    """The die area goal of the level's limits, or None before the outline is frozen."""
    with open(os.path.join(root, "signoff", f"{level}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals:
        return None
    if "min" not in goals[0] or "max" not in goals[0]:
        raise Failed(f"the die area goal of {level} has no min and max")
    return goals[0]["min"], goals[0]["max"]


def check_level(level, def_path, report_path, config_path, root):
    check = Check(level)
    config = settings(config_path)
    design = parse_def(read(def_path))
    percent = check.utilization(read(report_path), config, frozen_outline(level, root))
    platform = "/opt/orfs/flow/platforms/ihp-sg13g2"
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += config.get("ADDITIONAL_LEFS", "").split()
    sizes = lef_sizes(lefs)
    if level == "hacc_partition":
        check_partition(check, design, config)
    else:
        check_top(check, design, config, root, sizes)
    check.keepouts(design, sizes, float(config["HACC_MACRO_HALO"]))
    check.chains(design, CHAINS[level])
    check.expect(len(config.get("HACC_SCAN_CHAINS", "").split()) == CHAINS[level],
                 f"the flow stitches {len(config.get('HACC_SCAN_CHAINS', '').split())} chains, expected {CHAINS[level]}")
    check.layers(config)
    return check, percent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", help="build folder; checks both levels there")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--level", choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--report", help="the placement log with its area report")
    parser.add_argument("--config")
    args = parser.parse_args()
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    os.environ.setdefault("HACC_ROOT", root)

    if args.build:
        os.environ["HACC_BUILD"] = os.path.abspath(args.build)
        runs = []
        for level in ("hacc_partition", "hacc"):
            logs = os.path.join(args.build, level, "flow/logs/ihp-sg13g2", level, args.variant)
            runs.append((level, os.path.join(args.build, level, "placed.def"),
                         os.path.join(logs, "3_5_place_dp.log"), os.path.join(root, "flow", level, "config.mk")))
    elif args.level and args.def_path and args.report and args.config:
        runs = [(args.level, args.def_path, args.report, args.config)]
    else:
        parser.error("give --build, or --level, --def, --report and --config")

    failed = 0
    for level, def_path, report, config in runs:
        try:
            check, percent = check_level(level, def_path, report, config, root)
        except (Failed, AttributeError, KeyError, ValueError, OSError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {level}: cannot check: {error!r}")
            failed += 1
            continue
        for fault in check.faults[:40]:
            print(f"FAIL {level}: {fault}")
        if len(check.faults) > 40:
            print(f"FAIL {level}: {len(check.faults) - 40} more")
        figures = "".join(f", {figure}" for figure in check.figures)
        print(f"{'PASS' if not check.faults else 'FAIL'} {level}: utilization {percent:.2f}%{figures}, {len(check.faults)} faults")
        failed += bool(check.faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
