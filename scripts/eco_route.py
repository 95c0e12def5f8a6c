#!/usr/bin/env python3
"""Plan, splice and check the routes of a metal-only change, on the DEF text of the patched layout."""

import argparse
import collections
import re
import sys

ALLOWED_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
STUB_LAYERS = ("Metal2", "Metal3")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
POINT = re.compile(r"\( (\S+) (\S+)((?: -?\d+)?) \)")
NUMBER = re.compile(r"-?\d+")


class DefError(Exception):
    pass


# LEF

class Tech:
    """Routing layer widths, via boxes and cell pin boxes of the LEF files, in database units."""

    def __init__(self, paths, dbu=1000):
        self.widths = {}
        self.routing = set()
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path, dbu)

    def read(self, path, dbu):
        scale = lambda words: [round(float(word) * dbu) for word in words]
        layer = via = macro = pin = None
        in_port = False
        port_layer = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0].upper()
                if key == "LAYER" and via is None and macro is None:
                    layer = words[1]
                elif key == "TYPE" and layer and words[1].upper() == "ROUTING":
                    self.routing.add(layer)
                elif key == "WIDTH" and layer and len(words) == 3:
                    self.widths.setdefault(layer, scale(words[1:2])[0])
                elif key == "VIA" and macro is None:
                    via = words[1]
                    self.vias[via] = []
                    layer = None
                elif key == "LAYER" and via:
                    port_layer = words[1]
                elif key == "RECT" and via:
                    self.vias[via].append((port_layer, *scale(words[1:5])))
                elif key == "MACRO":
                    macro = words[1]
                    self.macros[macro] = {"size": (0, 0), "pins": collections.defaultdict(list)}
                    layer = None
                elif key == "SIZE" and macro:
                    self.macros[macro]["size"] = tuple(scale([words[1], words[3]]))
                elif key == "PIN" and macro:
                    pin = words[1]
                elif key == "PORT" and pin:
                    in_port = True
                elif key == "LAYER" and in_port:
                    port_layer = words[1]
                elif key == "RECT" and in_port:
                    self.macros[macro]["pins"][pin].append((port_layer, *scale(words[1:5])))
                elif key == "POLYGON" and in_port:
                    values = scale([word for word in words[1:] if word != ";"])
                    xs, ys = values[0::2], values[1::2]
                    self.macros[macro]["pins"][pin].append((port_layer, min(xs), min(ys), max(xs), max(ys)))
                elif key == "END":
                    name = words[1] if len(words) > 1 else None
                    if in_port and name is None:
                        in_port = False
                    elif via and name == via:
                        via = None
                    elif pin and name == pin:
                        pin = None
                    elif macro and name == macro:
                        macro = None
                    elif layer and name == layer:
                        layer = None

    def via_layers(self, name):
        if name not in self.vias:
            raise DefError(f"via {name} is not in the LEF files")
        return {box[0] for box in self.vias[name]}


def place(rect, location, orient, size):
    """A cell's rectangle in the design, for the orientations of rows."""
    x1, y1, x2, y2 = rect
    x, y = location
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise DefError(f"orientation {orient} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# DEF

class Design:
    """The sections of a DEF that the change reads, with the NETS entries as header and wiring."""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.lines = file.read().split("\n")
        self.bounds = {}
        for index, line in enumerate(self.lines):
            word = line.split(" ", 1)[0]
            if word in SECTIONS and line.endswith(";"):
                self.bounds[word] = [index, None]
            elif word == "END" and line[4:] in SECTIONS:
                self.bounds[line[4:]][1] = index
        for name in SECTIONS:
            if name not in self.bounds or self.bounds[name][1] is None:
                raise DefError(f"{path}: no {name} section")
        # The LEF values are read in the same unit.
        if "UNITS DISTANCE MICRONS 1000 ;" not in self.lines[: self.bounds["COMPONENTS"][0]]:
            raise DefError(f"{path}: the database unit is not 1000 per micron")
        self.nets = self.read_nets()
        self._components = None
        self._ports = None

    def section(self, name):
        first, last = self.bounds[name]
        return self.lines[first : last + 1]

    def read_nets(self):
        first, last = self.bounds["NETS"]
        entries = collections.OrderedDict()
        current = None
        for index in range(first + 1, last):
            line = self.lines[index]
            if line.startswith("    - "):
                name = line[6:].split(" ", 1)[0]
                if name in entries:
                    raise DefError(f"{self.path}: net {name} appears twice")
                current = ([line], [])
                entries[name] = current
            elif current is None:
                raise DefError(f"{self.path}: line {index + 1} outside a net: {line}")
            elif line.startswith("      + ROUTED ") or line.startswith("      NEW "):
                current[1].append(line)
            elif current[1]:
                raise DefError(f"{self.path}: line {index + 1} after the wiring of a net: {line}")
            else:
                current[0].append(line)
        for name, (header, wiring) in entries.items():
            block = wiring if wiring else header
            if not block[-1].endswith(" ;"):
                raise DefError(f"{self.path}: net {name} does not end with ' ;'")
            block[-1] = block[-1][:-2]
        return entries

    def items(self, net):
        return wiring_items(self.nets[net][1])

    def pins(self, net):
        """The net's pins, as INST/PIN or PIN:port."""
        text = " ".join(self.nets[net][0])
        text = text.split(" + ", 1)[0]
        return [f"PIN:{b}" if a == "PIN" else f"{a}/{b}" for a, b in re.findall(r"\( (\S+) (\S+) \)", text)]

    def components(self):
        if self._components is None:
            self._components = {}
            for line in self.section("COMPONENTS")[1:-1]:
                match = re.match(r"    - (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    self._components[name] = (master, int(x), int(y), orient)
        return self._components

    def ports(self):
        if self._ports is None:
            self._ports = collections.defaultdict(list)
            name = layer = None
            for line in self.section("PINS")[1:-1]:
                match = re.match(r"    - (\S+) ", line)
                if match:
                    name = match.group(1)
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    layer = (match.group(1), *map(int, match.group(2, 3, 4, 5)))
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N\b", line)
                if match and layer:
                    x, y = map(int, match.groups())
                    self._ports[name].append((layer[0], layer[1] + x, layer[2] + y, layer[3] + x, layer[4] + y))
                    layer = None
        return self._ports

    def pin_shapes(self, pin, tech):
        if pin.startswith("PIN:"):
            shapes = self.ports().get(pin[4:])
            if not shapes:
                raise DefError(f"port {pin[4:]} has no placed shape")
            return shapes
        instance, name = pin.rsplit("/", 1)
        if instance not in self.components():
            raise DefError(f"instance {instance} not placed")
        master, x, y, orient = self.components()[instance]
        macro = tech.macros.get(master)
        if macro is None or name not in macro["pins"]:
            raise DefError(f"pin {name} of {master} is not in the LEF files")
        return [(layer, *place(rect, (x, y), orient, macro["size"])) for layer, *rect in macro["pins"][name]]


def wiring_items(wiring):
    """Each wiring line without its leading ROUTED or NEW keyword."""
    return [line[15:] if line.startswith("      + ROUTED ") else line[10:] for line in wiring]


def entry_lines(header, items):
    """Lines of a net entry in the writer's layout."""
    lines = list(header)
    for index, item in enumerate(items):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + item)
    lines[-1] += " ;"
    return lines


# WIRING GEOMETRY

class Item:
    """Shapes of one wiring item: (layer, x1, y1, x2, y2) boxes, and its segments as (layer, box)."""

    def __init__(self, text, tech):
        self.text = text
        self.shapes = []
        self.segments = []
        self.joints = []
        self.patches = []
        self.layers = set()
        layer = text.split(" ", 1)[0]
        points = []
        for token in re.findall(r"\( [^)]*\)|RECT \( [^)]*\)|\S+", text[len(layer):]):
            if token == "TAPER":
                continue
            if token.startswith("RECT"):
                if not points:
                    raise DefError(f"patch without a point: {text}")
                dx1, dy1, dx2, dy2 = map(int, NUMBER.findall(token))
                x, y = points[-1]
                self.add(layer, x + dx1, y + dy1, x + dx2, y + dy2)
                self.patches.append((layer, points[-1]))
            elif token.startswith("("):
                match = POINT.fullmatch(token)
                if not match:
                    raise DefError(f"unreadable point {token} in: {text}")
                x = points[-1][0] if match.group(1) == "*" else int(match.group(1))
                y = points[-1][1] if match.group(2) == "*" else int(match.group(2))
                if match.group(3):
                    raise DefError(f"wire extension given in: {text}")
                if points:
                    self.segment(layer, points[-1], (x, y), tech)
                points.append((x, y))
            elif token in tech.vias:
                x, y = points[-1]
                for via_layer, x1, y1, x2, y2 in tech.vias[token]:
                    self.add(via_layer, x + x1, y + y1, x + x2, y + y2)
                others = [name for name in tech.via_layers(token) if name != layer and name in tech.routing]
                if len(others) != 1:
                    raise DefError(f"via {token} does not start on {layer}: {text}")
                self.joints.append((layer, others[0], points[-1]))
                layer = others[0]
            else:
                raise DefError(f"unknown word {token} in wiring item: {text}")
        if not self.shapes:
            raise DefError(f"wiring item without a shape: {text}")

    def points(self, layer):
        """The points at which the item meets others on a layer."""
        found = [point for segment in self.segments if segment[0] == layer for point in segment[2:]]
        found += [joint[2] for joint in self.joints if layer in joint[:2]]
        return found

    def add(self, layer, x1, y1, x2, y2):
        self.shapes.append((layer, x1, y1, x2, y2))
        self.layers.add(layer)

    def segment(self, layer, start, end, tech):
        if layer not in tech.routing:
            raise DefError(f"{layer} is no routing layer")
        half = tech.widths[layer] // 2
        box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
               max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        self.add(layer, *box)
        self.segments.append((layer, box, start, end))


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def prune(items, pins):
    """Indices of the items on branches that lead to no pin, which are then removed.

    Wires and vias are edges between points of a layer; a point inside a pin's shape on its layer is
    kept, and so is every item that draws on a layer outside the allowed ones, with the edges that meet
    it, so that a via up to such a layer keeps its landing. Edges that end in a point of no other edge
    go, one by one, and a patch goes with the last edge at its point. A wire that keeps an edge is kept
    whole, also where a part of it then leads nowhere."""
    edges = []
    for index, item in enumerate(items):
        for layer, box, start, end in item.segments:
            inner = sorted({point for other in items for point in other.points(layer)
                            if inside(point, box) and point not in (start, end)},
                           key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
            chain = [start] + inner + [end]
            for a, b in zip(chain, chain[1:]):
                edges.append((index, (layer, a), (layer, b)))
        for bottom, top, point in item.joints:
            edges.append((index, (bottom, point), (top, point)))
    kept_points = {(layer, point) for item in items for layer in item.layers for point in item.points(layer)
                   if any(shape[0] == layer and inside(point, shape[1:]) for shapes in pins.values() for shape in shapes)}
    fixed = {index for index, item in enumerate(items) if not item.layers <= set(ALLOWED_LAYERS)}
    fixed_points = {node for edge in edges if edge[0] in fixed for node in edge[1:]}
    alive = set(range(len(edges)))
    while True:
        degree = collections.Counter(node for e in alive for node in edges[e][1:] if edges[e][1] != edges[e][2])
        leaves = [e for e in sorted(alive) if edges[e][0] not in fixed and not set(edges[e][1:]) & fixed_points
                  and any(degree[node] <= 1 and node not in kept_points for node in edges[e][1:])]
        if not leaves:
            break
        alive.discard(leaves[0])
    live_items = {edges[e][0] for e in alive}
    live_nodes = {node for e in alive for node in edges[e][1:]} | kept_points
    removed = []
    for index, item in enumerate(items):
        if index in live_items or index in fixed:
            continue
        if item.segments or item.joints:
            removed.append(index)
        elif not any((layer, point) in live_nodes for layer, point in item.patches):
            removed.append(index)
    return removed


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def connected(items, pins):
    """Whether the items join every pin, each pin given by its shapes."""
    nodes = [item.shapes for item in items] + list(pins.values())
    parent = list(range(len(nodes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(nodes)):
        for j in range(i + 1, len(nodes)):
            if any(touch(a, b) for a in nodes[i] for b in nodes[j]):
                parent[root(i)] = root(j)
    return len({root(len(items) + k) for k in range(len(pins))}) <= 1


def local(items, span):
    """Whether the items lie on the allowed layers alone, within a box of the given half perimeter."""
    if not items or not all(item.layers <= set(ALLOWED_LAYERS) for item in items):
        return False
    shapes = [shape for item in items for shape in item.shapes]
    width = max(s[3] for s in shapes) - min(s[1] for s in shapes)
    height = max(s[4] for s in shapes) - min(s[2] for s in shapes)
    return width + height <= span


def center(shapes):
    return (sum(s[1] + s[3] for s in shapes) / (2 * len(shapes)), sum(s[2] + s[4] for s in shapes) / (2 * len(shapes)))


def stub_target(items, keep, point, tech):
    """A square of the wire's width on the kept Metal2 or Metal3 segment nearest to the point."""
    best = None
    for index in keep:
        for layer, box, start, end in items[index].segments:
            if layer not in STUB_LAYERS:
                continue
            x = min(max(point[0], min(start[0], end[0])), max(start[0], end[0]))
            y = min(max(point[1], min(start[1], end[1])), max(start[1], end[1]))
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or distance < best[0]:
                best = (distance, layer, round(x), round(y))
    if best is None:
        raise DefError("no kept Metal2 or Metal3 wire to join")
    distance, layer, x, y = best
    half = tech.widths[layer] // 2
    return (layer, x - half, y - half, x + half, y + half)


# COMMANDS

def read_changes(path):
    """net -> (kind, added pins, removed pins)."""
    rows = collections.OrderedDict()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#") or fields[:2] == ["net", "kind"]:
                continue
            if len(fields) < 2 or len(fields) > 4 or fields[1] not in ("new", "rewired", "split"):
                raise DefError(f"{path}:{number}: unreadable row: {line.strip()}")
            if fields[0] in rows:
                raise DefError(f"{path}:{number}: {fields[0]} has two rows")
            fields += [""] * (4 - len(fields))
            pins = [[pin for pin in re.split(r"[ ,;]+", field) if pin] for field in fields[2:4]]
            rows[fields[0]] = (fields[1], *pins)
    if not rows:
        raise DefError(f"{path} has no rows")
    return rows


PLAN_FIELDS = ("net", "mode", "scratch_pins", "target", "old_from", "removed")


def read_plan(path):
    plan = collections.OrderedDict()
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                continue
            row = dict(zip(PLAN_FIELDS, fields))
            if len(fields) != len(PLAN_FIELDS) or row["mode"] not in ("whole", "stub", "cut", "prune", "clear"):
                raise DefError(f"{path}: unreadable plan row: {line.strip()}")
            plan[row["net"]] = row
    return plan


def plan(args):
    tech = Tech(args.lef)
    design = Design(args.patched)
    changes = read_changes(args.changes)
    rows = collections.OrderedDict()
    for name, (kind, added, removed) in changes.items():
        if name not in design.nets:
            raise DefError(f"changed net {name} is not in the patched DEF")
        pins = design.pins(name)
        for pin in added:
            if pin not in pins:
                raise DefError(f"{pin} is not on {name} in the patched DEF")
        for pin in removed:
            if pin in pins:
                raise DefError(f"{pin} is still on {name} in the patched DEF")
        items = [Item(text, tech) for text in design.items(name)]
        if kind == "rewired" and len(pins) < 2:
            # A tie left with its output alone, once its load has moved to the other tie, keeps no wiring.
            rows[name] = dict(mode="clear", scratch_pins="-", target="-", old_from="-", removed="-")
            print(f"{name}: clear, {len(items)} old items removed, {len(pins)} pin left")
        elif kind == "new":
            if items:
                raise DefError(f"new net {name} has wiring")
            rows.setdefault(name, dict(mode="whole", scratch_pins="*", target="-", old_from="-", removed="-"))
        elif kind == "rewired" and removed and local(items, args.reroute_span * 1000):
            # A local net that loses pins and lies on the allowed layers alone is routed anew, which
            # also frees the pins that its old wires ran over.
            rows[name] = dict(mode="whole", scratch_pins="*", target="-", old_from="-", removed="-")
            print(f"{name}: whole, {len(items)} old items on {' '.join(sorted(set().union(*(i.layers for i in items))))}")
        elif kind == "rewired":
            kept_pins = {pin: design.pin_shapes(pin, tech) for pin in pins if pin not in added}
            dropped = prune(items, kept_pins) if removed else []
            keep = [i for i in range(len(items)) if i not in dropped]
            if not connected([items[i] for i in keep], kept_pins):
                raise DefError(f"the old wiring of {name} does not join its kept pins {sorted(kept_pins)}")
            row = dict(mode="prune" if not added else "stub", scratch_pins=",".join(added) or "-", target="-",
                       old_from=name, removed=",".join(map(str, dropped)) or "-")
            if added:
                point = center([shape for pin in added for shape in design.pin_shapes(pin, tech)])
                row["target"] = ",".join(map(str, stub_target(items, keep, point, tech)))
            rows[name] = row
            print(f"{name}: {row['mode']}, {len(dropped)} of {len(items)} old items removed"
                  + (f": {' | '.join(items[i].text for i in dropped)}" if dropped else ""))
        else:
            heirs = {net for net, (_, net_added, _) in changes.items() if set(removed) <= set(net_added) and net != name}
            if len(heirs) != 1:
                raise DefError(f"the removed pins of split net {name} are not all added to one other changed net")
            heir = heirs.pop()
            if changes[heir][0] != "new":
                raise DefError(f"{heir} takes the wiring of split net {name} but is not a new net")
            port = [pin for pin in design.pins(name) if pin.startswith("PIN:")]
            if len(port) != 1:
                raise DefError(f"split net {name} has {len(port)} ports, one expected")
            port_shapes = design.pin_shapes(port[0], tech)
            port_layers = {shape[0] for shape in port_shapes}
            cuts = [(i, segment) for i, item in enumerate(items) for segment in item.segments
                    if segment[0] in port_layers and any(touch((segment[0], *segment[1]), shape) for shape in port_shapes)]
            if len(cuts) != 1 or len(items[cuts[0][0]].segments) != 1:
                raise DefError(f"{len(cuts)} wires of {name} touch its port, one expected")
            index, (layer, box, start, end) = cuts[0]
            port_center = center(port_shapes)
            far = max((start, end), key=lambda p: abs(p[0] - port_center[0]) + abs(p[1] - port_center[1]))
            half = tech.widths[layer] // 2
            rows[name] = dict(mode="whole", scratch_pins="*", target="-", old_from="-", removed="-")
            rows[heir] = dict(mode="cut", scratch_pins=",".join(pin for pin in design.pins(heir) if pin not in removed),
                              target=f"{layer},{far[0] - half},{far[1] - half},{far[0] + half},{far[1] + half}",
                              old_from=name, removed=str(index))
            print(f"{name}: split at {far}, {heir} takes {len(items) - 1} old items, cut: {items[index].text}")
    with open(args.out, "w") as file:
        file.write("\t".join(PLAN_FIELDS) + "\n")
        for name, row in rows.items():
            file.write("\t".join([name] + [row[field] for field in PLAN_FIELDS[1:]]) + "\n")
    # The scratch route starts from the old wiring that each net keeps, so that the pins that pruned
    # branches left are free and the kept wires are seen by the other nets.
    with open(args.scratch_def, "w") as file:
        file.write("\n".join(assemble(design, read_plan(args.out))))
    print(f"{len(rows)} nets planned for {len(changes)} rows: "
          + ", ".join(f"{mode} {count}" for mode, count in collections.Counter(r["mode"] for r in rows.values()).items()))
    return 0 if len(rows) == len(changes) else 1


def assemble(design, rows, routed=None):
    """Lines of the patched DEF with the planned nets' wiring: the kept old items, then the routed ones
    where a routed DEF is given."""
    entries = {}
    for name, row in rows.items():
        if name not in design.nets:
            raise DefError(f"net {name} of the plan is missing from the patched DEF")
        old = []
        if row["old_from"] != "-":
            old = design.items(row["old_from"])
            removed = [] if row["removed"] == "-" else [int(i) for i in row["removed"].split(",")]
            if any(i >= len(old) for i in removed):
                raise DefError(f"{name}: removed items beyond the {len(old)} of {row['old_from']}")
            old = [item for i, item in enumerate(old) if i not in removed]
        new = []
        if routed is not None and row["mode"] not in ("prune", "clear"):
            if name not in routed.nets:
                raise DefError(f"net {name} is missing from the routed DEF")
            new = routed.items(name)
            if not new:
                raise DefError(f"net {name} has no wiring in the scratch route")
        entries[name] = entry_lines(design.nets[name][0], old + new)
        if routed:
            print(f"{name}: {row['mode']}, {len(old)} old items, {len(new)} routed")
    first, last = design.bounds["NETS"]
    out = design.lines[: first + 1]
    for name, (header, wiring) in design.nets.items():
        out.extend(entries[name] if name in entries else entry_lines(header, wiring_items(wiring)))
    out.extend(design.lines[last:])
    return out


def encoder_steps(text):
    """A wiring item as its layer and a Tcl list of steps for the wire encoder: {P x y}, {V via} and
    {R x1 y1 x2 y2} for a patch about the last point."""
    layer = text.split(" ", 1)[0]
    steps = []
    last = None
    for token in re.findall(r"\( [^)]*\)|RECT \( [^)]*\)|\S+", text[len(layer):]):
        if token.startswith("RECT"):
            steps.append("{R " + " ".join(NUMBER.findall(token)) + "}")
        elif token.startswith("("):
            match = POINT.fullmatch(token)
            if not match or match.group(3):
                raise DefError(f"unreadable point {token} in: {text}")
            x = last[0] if match.group(1) == "*" else match.group(1)
            y = last[1] if match.group(2) == "*" else match.group(2)
            last = (x, y)
            steps.append(f"{{P {x} {y}}}")
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token) and token != "TAPER":
            steps.append(f"{{V {token}}}")
        else:
            raise DefError(f"cannot encode {token} in: {text}")
    return layer, " ".join(steps)


def splice(args):
    design = Design(args.patched)
    rows = read_plan(args.plan)
    out = assemble(design, rows, Design(args.routed))
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    # The wiring of the changed nets once more, as steps for the wire encoder of the final session.
    spliced = Design(args.out)
    with open(args.wiring, "w") as file:
        for name in rows:
            for item in spliced.items(name):
                file.write("\t".join((name, *encoder_steps(item))) + "\n")
    return 0


def check(args):
    failures = []

    def expect(condition, message):
        print(("ok   " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    tech = Tech(args.lef)
    base = Design(args.base)
    final = Design(args.final)
    patched = Design(args.patched)
    changes = read_changes(args.changes)
    rows = read_plan(args.plan)

    # SPLICED DEF READ BACK
    if args.spliced:
        with open(args.spliced) as file:
            expect(file.read() == "\n".join(final.lines), "the DEF written from the final database equals the spliced DEF")

    # SECTIONS OTHER THAN NETS
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        expect(base.section(name) == final.section(name), f"{name} equal to the base ({len(base.section(name)) - 2} lines)")

    # UNCHANGED NETS
    changed = set(changes)
    different = sorted(name for name in base.nets if name not in changed and base.nets[name] != final.nets.get(name))
    expect(not different, f"{len(set(base.nets) - changed)} unchanged nets equal to the base, connections and wiring"
           + (f"; differ: {' '.join(different[:10])}" if different else ""))
    extra = sorted(set(final.nets) - set(base.nets) - changed)
    expect(not extra, "no net beyond the base's and the changed ones" + (f"; extra: {' '.join(extra[:10])}" if extra else ""))
    missing = sorted(changed - set(final.nets))
    expect(not missing, "every changed net is in the final DEF" + (f"; missing: {' '.join(missing)}" if missing else ""))

    # REROUTED NETS
    rerouted = {name for name in final.nets if name not in patched.nets or final.nets[name][1] != patched.nets[name][1]}
    expect(rerouted == changed, f"{len(rerouted)} nets with wiring changed from the patched DEF, {len(changes)} rows in the changes"
           + (f"; differ: {' '.join(sorted(rerouted ^ changed))}" if rerouted != changed else ""))
    expect(set(rows) == changed, f"{len(rows)} nets in the route plan")

    # LAYERS
    # Wiring items are compared as text whatever their net, so that a wire moved to another net with
    # the same shape counts as unchanged.
    counts = {}
    for label, design in (("base", base), ("final", final)):
        counts[label] = collections.Counter(item for name in design.nets for item in design.items(name))
    differing = collections.Counter()
    for item in set(counts["base"]) | set(counts["final"]):
        difference = abs(counts["base"][item] - counts["final"][item])
        if difference:
            for layer in Item(item, tech).layers:
                differing[layer] += difference
    print("layers that differ between base and final, with wiring items added or removed: "
          + (", ".join(f"{layer} {count}" for layer, count in sorted(differing.items())) or "none"))
    expect(set(differing) <= set(ALLOWED_LAYERS), "the layers that differ are among " + " ".join(ALLOWED_LAYERS))

    # OLD WIRING OF CHANGED NETS
    # A split net and the net that takes its old wiring count as one.
    groups = collections.defaultdict(set)
    for name, row in rows.items():
        groups[row["old_from"] if row["mode"] == "cut" else name].add(name)
    for group, names in sorted(groups.items()):
        before = collections.Counter(item for name in names if name in base.nets for item in base.items(name))
        after = collections.Counter(item for name in names for item in final.items(name))
        layers = set()
        for item in list(before - after) + list(after - before):
            layers |= Item(item, tech).layers
        expect(layers <= set(ALLOWED_LAYERS),
               f"{'+'.join(sorted(names))}: {sum((before - after).values())} items removed, "
               f"{sum((after - before).values())} added, on {' '.join(sorted(layers)) or 'no layer'}")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plan", help="how each changed net is routed, from the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--changes", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--scratch-def", required=True)
    command.add_argument("--reroute-span", type=float, default=100.0,
                         help="largest half perimeter in um of a net that loses pins and is routed anew")
    command = commands.add_parser("splice", help="the patched DEF with the scratch routes of the changed nets")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--wiring", required=True)
    command = commands.add_parser("check", help="the final DEF against the base and the spliced DEF")
    command.add_argument("--base", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--spliced")
    command.add_argument("--changes", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        return {"plan": plan, "splice": splice, "check": check}[args.command](args)
    except (DefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
