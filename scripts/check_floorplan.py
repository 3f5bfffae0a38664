#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

# Utilization counts standard cells, SRAMs and tiles over the core area,
# after placement and its repair and before the clock tree. It must lie
# within one point under the target.
UTILIZATION = {"trg_tile": 0.68, "trg_top": 0.62}
UTILIZATION_BAND = 0.01

MAX_SIGNAL_LAYER = {"trg_tile": "Metal4", "trg_top": "Metal5"}

# Pin edges by level: (port patterns, allowed edges)
PIN_EDGES = {
    "trg_tile": [
        (["smp_*", "clk_acq", "rst_acq_n", "scan_en", "scan_mode"], {"south"}),
        (["xing_*", "qual_*"], {"north"}),
        (["bcast_in_*", "scan_in*"], {"west"}),
        (["bcast_out_*", "scan_out*"], {"east"}),
    ],
    "trg_top": [
        (["smp_*", "clk_acq", "rst_acq_n"], {"notch"}),
        (["trig_*"], {"north"}),
        (["reg_*", "clk_reg", "rst_reg_n", "scan_*"], {"west"}),
    ],
}

# West and east pins that must sit at the same offset
MIRRORED = {"trg_tile": [("bcast_in_", "bcast_out_"), ("scan_in", "scan_out")]}

# A macro without a halo must still have this much room clear of cells (um).
KEEPOUT_MIN = 2.0

SCAN_CHAINS = {"trg_tile": 2, "trg_top": 4}
# Chains by clock domain; those of one domain are within 1% of each other.
SCAN_DOMAINS = {"trg_tile": {"clk_acq": [0, 1]},
                "trg_top": {"clk_acq": [0, 1, 2], "clk_reg": [3]}}
SCAN_BALANCE = 0.01
FIRST_STAGES = ["*stage1*"]
PASS_CELLS = re.compile(r"sg13g2_(buf_|dlygate|inv_)")
INVERTER = re.compile(r"sg13g2_inv_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
TILE_MASTER = "trg_tile"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.units = 1000
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)
        self.layers = []
        self.via_layers = {}
        self.sites = {}
        self.direction = {}

    def read(self, path):
        macro = via = pin = layer = site = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ;").split()
                if not words:
                    continue
                head = words[0]
                if head == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if head == "MACRO":
                    macro = words[1]
                elif head == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif site and head == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif head == "LAYER" and macro is None and via is None and len(words) == 2:
                    layer = words[1]
                elif head == "TYPE" and layer and words[1] == "ROUTING" and layer not in self.layers:
                    self.layers.append(layer)
                elif head == "VIA" and macro is None:
                    via = words[1]
                    self.via_layers[via] = []
                elif head == "LAYER" and via is not None:
                    self.via_layers[via].append(words[1])
                elif head == "END" and len(words) > 1:
                    if words[1] == via:
                        via = None
                    elif words[1] == site:
                        site = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == pin:
                        pin = None
                    elif words[1] == layer:
                        layer = None
                elif macro and head == "CLASS" and pin is None:
                    self.kind[macro] = " ".join(w for w in words[1:] if w != ";")
                elif macro and head == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and head == "PIN":
                    pin = words[1]
                elif macro and pin and head == "RECT":
                    numbers = [float(w) for w in words[1:5]]
                    self.pins[macro].setdefault(pin, []).append(numbers)
                elif macro and pin and head == "DIRECTION":
                    self.direction[(macro, pin)] = words[1]
                elif macro and pin and head == "USE":
                    self.pins[macro].setdefault("__use__" + pin, words[1])

    def is_block(self, master):
        return self.kind.get(master, "").startswith("BLOCK")

    def is_filler(self, master):
        return "SPACER" in self.kind.get(master, "") or re.search(r"_(fill|decap)_", master)

    def layer_index(self, name):
        return self.layers.index(name) if name in self.layers else -1


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = defaultdict(set)
        self.vias = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = int(match.group(1))
        match = re.search(r"DIEAREA(.*?);", text, flags=re.S)
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.die = points
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.M):
            site = match.group(1)
            x, y, count_x, count_y, step_x, step_y = map(int, match.groups()[1:])
            self.rows.append((site, x, y, count_x, step_x))
        self.read_section(text, "VIAS", self.read_via)
        self.read_section(text, "COMPONENTS", self.read_component)
        self.read_section(text, "PINS", self.read_pin)
        self.read_section(text, "NETS", self.read_net)

    @staticmethod
    def read_section(text, name, reader):
        start = re.search(r"^%s \d+ ;" % name, text, flags=re.M)
        if not start:
            return
        end = text.index("END %s" % name, start.end())
        for statement in text[start.end():end].split(";\n"):
            statement = statement.strip()
            if statement.startswith("-"):
                reader(statement.split())

    def read_via(self, words):
        self.vias[words[1]] = [words[i + 1] for i, w in enumerate(words) if w in ("LAYERS", "RECT", "POLYGON") and i + 1 < len(words)]

    def read_component(self, words):
        name, master = words[1], words[2]
        place = None
        orient = "N"
        halo = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
            elif word == "HALO":
                start = index + 1
                if words[start] == "SOFT":
                    start += 1
                halo = tuple(int(w) for w in words[start:start + 4])
        self.components[name] = {"master": master, "place": place, "orient": orient, "halo": halo}

    def read_pin(self, words):
        name = words[1]
        pin = {"net": None, "layers": [], "place": None, "use": "SIGNAL", "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        self.pins[name] = pin

    def read_net(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        routing = False
        for position in range(index, len(words)):
            word = words[position]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                routing = True
                self.wire_layers[name].add(words[position + 1])
            elif routing and word in self.vias:
                self.wire_layers[name].update(self.vias[word])
            elif routing and not word.startswith(("(", ")", "*")) and not re.match(r"-?\d", word):
                self.wire_layers[name].add("via:" + word)
        self.nets[name] = connections


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def union_area(boxes):
    """Area of a union of boxes (x0, y0, x1, y1), by coordinate compression."""
    if not boxes:
        return 0
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def placed_box(component, lef, units):
    width, height = lef.size[component["master"]]
    x, y = component["place"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def outline(design, values):
    """The die polygon. The top's DEF gives the bounding box and closes the
    notch with blockages, so the L is cut from the box by the notch size of
    the flow settings, at the southeast corner."""
    if len(design.die) != 4 or "notch_width" not in values:
        return design.die
    xs = [p[0] for p in design.die]
    ys = [p[1] for p in design.die]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    notch_x = x1 - round(float(values["notch_width"]) * design.units)
    notch_y = y0 + round(float(values["notch_height"]) * design.units)
    return [(x0, y0), (notch_x, y0), (notch_x, notch_y), (x1, notch_y), (x1, y1), (x0, y1)]


def pin_edge(point, die):
    """The edge of the die polygon that a pin lies on: north, south, west,
    east for the outer bounding box, notch for any inner edge."""
    x, y = point
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    best = None
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if y0 == y1 and min(x0, x1) <= x <= max(x0, x1):
            distance = abs(y - y0)
            edge = "north" if y0 == max(ys) else "south" if y0 == min(ys) else "notch"
        elif x0 == x1 and min(y0, y1) <= y <= max(y0, y1):
            distance = abs(x - x0)
            edge = "east" if x0 == max(xs) else "west" if x0 == min(xs) else "notch"
        else:
            continue
        if best is None or distance < best[0]:
            best = (distance, edge)
    return best[1] if best else "none"


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(folder):
    values = {}
    for path in sorted(glob.glob(os.path.join(folder, "config.tcl"))):
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+([^\s\[{}]+)\s*(#.*)?$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def routing_layer_settings(folder, values):
    """Top signal layer of every set_routing_layers call of the level's flow."""
    found = []
    scripts = sorted(glob.glob(os.path.join(folder, "*.tcl")) + glob.glob(os.path.join(os.path.dirname(folder), "common", "*.tcl")))
    for path in scripts:
        for line in open(path):
            match = re.search(r"set_routing_layers.*-signal\s+(\S+)", line)
            if not match:
                continue
            text = re.sub(r"\$(?:::)?(\w+)", lambda m: values.get(m.group(1), m.group(0)), match.group(1))
            found.append((path, text.split("-")[-1]))
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, summary):
        if problems:
            self.failures += 1
            print(f"FAIL  {name}: {summary}")
            for problem in problems[:20]:
                print(f"        {problem}")
            if len(problems) > 20:
                print(f"        ... and {len(problems) - 20} more")
        else:
            print(f"pass  {name}: {summary}")


def utilization(design, lef, values):
    """Cells, SRAMs and tiles over the core: the rows' bounding box, less the
    notch at the top, whose core edges stand back by the same margin."""
    units2 = design.units ** 2
    cells = blocks = 0.0
    boxes = []
    for component in design.components.values():
        master = component["master"]
        if master not in lef.size or lef.is_filler(master):
            continue
        width, height = lef.size[master]
        if lef.is_block(master):
            blocks += width * height
            if component["place"]:
                boxes.append(placed_box(component, lef, design.units))
        else:
            cells += width * height
    boxes += [(x, y, x + count_x * step_x, y + round(lef.sites[site][1] * design.units))
              for site, x, y, count_x, step_x in design.rows]
    if not boxes:
        return None
    core = ((max(b[2] for b in boxes) - min(b[0] for b in boxes)) *
            (max(b[3] for b in boxes) - min(b[1] for b in boxes))) / units2
    if "notch_width" in values:
        core -= float(values["notch_width"]) * float(values["notch_height"])
    return (cells + blocks) / core, cells, blocks, core


def added_area(design, start, lef):
    """Area of the cells that a layout holds and its start layout does not."""
    area = 0.0
    for name, component in design.components.items():
        master = component["master"]
        if name in start.components or master not in lef.size or lef.is_filler(master):
            continue
        width, height = lef.size[master]
        area += width * height
    return area


def check_utilization(level, design, lef, values, routed, report, placed=None, start=None):
    target = UTILIZATION[level]
    band = f"{100 * (target - UTILIZATION_BAND):.0f}% to {100 * target:.0f}%"
    # An ECO's placed utilization is its start's at placement with the
    # cells that the ECO adds.
    found = utilization(placed or design, lef, values)
    if found is None:
        report.result("utilization", ["no rows in the DEF"], "core area unknown")
        return
    value, cells, blocks, core = found
    added = 0.0
    if start:
        added = added_area(design, start, lef)
        cells += added
        value = (cells + blocks) / core
    problems = []
    if not target - UTILIZATION_BAND <= value <= target:
        problems.append(f"{100 * value:.2f}% at placement, outside {band}")
    summary = (f"{100 * value:.2f}% at placement (cells {cells:.0f} um2, macros {blocks:.0f} um2, "
               f"core {core:.0f} um2, band {band})")
    if start:
        summary += f", with {added:.0f} um2 of cells added since the start layout"
    if routed:
        routed_found = utilization(routed, lef, values)
        if routed_found is None:
            problems.append("the routed DEF has no rows")
        else:
            summary += f"; {100 * routed_found[0]:.2f}% routed (cells {routed_found[1]:.0f} um2)"
    report.result("utilization", problems, summary)


def check_pins(level, design, lef, report):
    problems = []
    counted = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            problems.append(f"{name} is not placed")
            continue
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        for patterns, edges in PIN_EDGES[level]:
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                edge = pin_edge(pin["place"], design.die)
                counted += 1
                if edge not in edges:
                    problems.append(f"{name} on the {edge} edge, not {'/'.join(sorted(edges))}")
                break
        top = MAX_SIGNAL_LAYER[level]
        for layer in pin["layers"]:
            if lef.layer_index(layer) > lef.layer_index(top):
                problems.append(f"{name} on {layer}, above {top}")
    for west, east in MIRRORED.get(level, []):
        for name, pin in design.pins.items():
            if not name.startswith(west) or pin["place"] is None:
                continue
            partner = east + name[len(west):]
            other = design.pins.get(partner)
            if other is None or other["place"] is None:
                problems.append(f"{name} has no placed partner {partner}")
            elif other["place"][1] != pin["place"][1]:
                problems.append(f"{name} at y {pin['place'][1] / design.units:.3f}, "
                                f"{partner} at {other['place'][1] / design.units:.3f}")
    report.result("pin sides", problems, f"{counted} signal pins on their edges")


def check_keepouts(design, lef, report):
    problems = []
    macros = {name: c for name, c in design.components.items()
              if lef.is_block(c["master"]) and c["place"]}
    if not macros:
        report.result("keep-outs", [], "no macros")
        return
    zones = []
    haloed = 0
    for name, component in macros.items():
        halo = component["halo"]
        if halo is None:
            halo = (round(KEEPOUT_MIN * design.units),) * 4
        else:
            haloed += 1
        x0, y0, x1, y1 = placed_box(component, lef, design.units)
        left, bottom, right, top = halo
        zones.append((name, (x0 - left, y0 - bottom, x1 + right, y1 + top)))
    for name, component in design.components.items():
        master = component["master"]
        if lef.is_block(master) or master not in lef.size or not component["place"]:
            continue
        box = placed_box(component, lef, design.units)
        for macro, zone in zones:
            if box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]:
                problems.append(f"{name} lies in the keep-out of {macro}")
    report.result("keep-outs", problems, f"{len(macros)} macros clear of cells within their halos "
                  f"({haloed} with a halo, the others {KEEPOUT_MIN} um)")


def pin_side(master, lef):
    """The edge of an unrotated macro on which its signal pins lie."""
    counts = defaultdict(int)
    width, height = lef.size[master]
    for pin, rects in lef.pins[master].items():
        if pin.startswith("__use__") or lef.pins[master].get("__use__" + pin) in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in rects:
            distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
            counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get) if counts else None


ORIENT_SIDE = {
    "N": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
}


def check_orientation(design, lef, report):
    problems = []
    cells_on = defaultdict(list)
    for net, connections in design.nets.items():
        for component, pin in connections:
            cells_on[net].append(component)
    checked = 0
    for name, component in design.components.items():
        master = component["master"]
        if not lef.is_block(master) or not component["place"]:
            continue
        if master == TILE_MASTER:
            checked += 1
            if component["orient"] != "N":
                problems.append(f"{name} is {component['orient']}; tiles stay unflipped so that their broadcast pins meet")
            continue
        side = pin_side(master, lef)
        if side is None or component["orient"] not in ORIENT_SIDE:
            problems.append(f"{name} ({component['orient']}) has pins on no known side")
            continue
        facing = ORIENT_SIDE[component["orient"]][side]
        x0, y0, x1, y1 = placed_box(component, lef, design.units)
        points = []
        for net, connections in design.nets.items():
            if not any(c == name for c, _ in connections):
                continue
            if len(connections) > 64:
                continue
            for other, _ in connections:
                placed = design.components.get(other)
                if other == name or not placed or not placed["place"] or lef.is_block(placed["master"]):
                    continue
                points.append(placed["place"])
        checked += 1
        if not points:
            problems.append(f"{name} has no placed logic on its pins")
            continue
        mean_x = sum(p[0] for p in points) / len(points)
        mean_y = sum(p[1] for p in points) / len(points)
        toward = {"north": mean_y > (y0 + y1) / 2, "south": mean_y < (y0 + y1) / 2,
                  "east": mean_x > (x0 + x1) / 2, "west": mean_x < (x0 + x1) / 2}[facing]
        if not toward:
            problems.append(f"{name} ({component['orient']}) faces its pins {facing}, away from its logic")
    report.result("macro orientation", problems, f"{checked} macros face their logic")


def read_tile_chains(path):
    lengths = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2 or not all(word.isdigit() for word in words):
            raise SystemExit(f"{path}:{number}: unparsed line '{line.strip()}'")
        lengths[int(words[0])] = int(words[1])
    return lengths


def check_scan(level, design, lef, tile_chains, report):
    problems = []
    master_of = {name: c["master"] for name, c in design.components.items()}
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                if design.pins.get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append(("PIN", pin))
            elif lef.direction.get((master_of.get(component), pin)) == "INPUT":
                loads[net].append((component, pin))
    nets_of = defaultdict(dict)
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component != "PIN":
                nets_of[component][pin] = net

    def output_net(component):
        pins = nets_of[component]
        for pin in ("X", "Q", "Y"):
            if pin in pins:
                return pins[pin]
        return None

    def continuations(net, depth=0, inverted=False):
        """Places where a chain can go on from a net: scan flop data inputs,
        tile scan inputs and scan output ports, through buffers and the
        inverter pairs that timing repair leaves."""
        found = []
        for component, pin in loads[net]:
            if component == "PIN":
                if re.match(r"scan_out", pin):
                    found.append(("port", pin, None, inverted))
                continue
            master = master_of.get(component, "")
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", component, None, inverted))
            elif master == TILE_MASTER and pin.startswith("scan_in"):
                found.append(("tile", component, pin, inverted))
            elif PASS_CELLS.match(master) and depth < 8:
                onward = output_net(component)
                if onward:
                    found.extend(continuations(onward, depth + 1, inverted != bool(INVERTER.match(master))))
        return found

    flops = {name for name, master in master_of.items() if SCAN_FLOP.match(master)}
    plain = sorted(name for name, master in master_of.items() if PLAIN_FLOP.match(master))
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    visited = set()
    chains = SCAN_CHAINS[level]
    lengths = []
    for index in range(chains):
        start = f"scan_in[{index}]"
        if start not in design.pins:
            problems.append(f"no port {start}")
            continue
        net = design.pins[start]["net"]
        count = 0
        last = None
        ended = None
        while net:
            steps = continuations(net)
            if len(steps) != 1:
                problems.append(f"chain {index} branches or stops after {count} flops at net {net} "
                                f"({len(steps)} ways on)")
                break
            kind, name, pin, inverted = steps[0]
            if inverted:
                problems.append(f"chain {index} is inverted on the way to {name}")
            if kind == "port":
                ended = name
                break
            if kind == "tile":
                chain = int(re.search(r"\d+", pin).group())
                if chain not in tile_chains:
                    problems.append(f"chain {index} passes {name}, whose chain {chain} length is not given")
                count += tile_chains.get(chain, 0)
                net = nets_of[name].get(pin.replace("scan_in", "scan_out"))
                continue
            if name in visited:
                problems.append(f"chain {index} passes {name} twice")
                break
            visited.add(name)
            count += 1
            last = name
            net = nets_of[name].get("Q")
        if ended is not None and ended != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {ended}, not scan_out[{index}]")
        if last and any(fnmatch.fnmatchcase(last.replace("\\", ""), pattern) for pattern in FIRST_STAGES):
            problems.append(f"chain {index} ends on the first synchronizer stage {last}")
        lengths.append(count)
    if len(lengths) == chains:
        for clock, members in SCAN_DOMAINS[level].items():
            counts = [lengths[member] for member in members]
            if max(counts) - min(counts) > SCAN_BALANCE * max(counts):
                problems.append(f"{clock} chains {members} of {counts} flops differ by more than "
                                f"{100 * SCAN_BALANCE:.0f}%")
    missing = flops - visited
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    # scan enable tree
    reached = set()
    fanout = 0
    if "scan_en" in design.pins:
        pending = [design.pins["scan_en"]["net"]]
        while pending:
            net = pending.pop()
            fanout = max(fanout, len(loads[net]))
            for component, pin in loads[net]:
                master = master_of.get(component, "")
                if pin == "SCE" and SCAN_FLOP.match(master):
                    reached.add(component)
                elif PASS_CELLS.match(master) or re.match(r"sg13g2_inv", master):
                    onward = output_net(component)
                    if onward:
                        pending.append(onward)
    unreached = flops - reached
    if unreached:
        problems.append(f"{len(unreached)} scan enables are not driven from scan_en, such as {sorted(unreached)[0]}")
    if fanout > 8:
        problems.append(f"a net of the scan enable tree drives {fanout} pins")
    report.result("scan chains", problems,
                  f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops, scan enable tree fanout {fanout} at most")


def check_layers(level, design, lef, settings_folder, values, report):
    problems = []
    top = MAX_SIGNAL_LAYER[level]
    found = routing_layer_settings(settings_folder, values)
    if not found:
        problems.append("no set_routing_layers -signal in the level's flow")
    for path, layer in found:
        if layer not in lef.layers:
            problems.append(f"{path}: top signal layer '{layer}' is unknown")
        elif lef.layer_index(layer) > lef.layer_index(top):
            problems.append(f"{path}: signals routed up to {layer}, above {top}")
    wired = 0
    for net, layers in design.wire_layers.items():
        wired += 1
        for layer in layers:
            name = layer
            if layer.startswith("via:"):
                uppers = lef.via_layers.get(layer[4:], [])
                if not uppers:
                    continue
                name = max(uppers, key=lef.layer_index)
            if lef.layer_index(name) > lef.layer_index(top):
                problems.append(f"net {net} uses {name}")
                break
    report.result("routing layers", problems,
                  f"signals up to {top}; flow settings {', '.join(sorted({l for _, l in found})) or 'none'}; "
                  f"{wired} routed nets in the DEF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="*", default=[])
    parser.add_argument("--settings", required=True, help="folder of the level's flow scripts")
    parser.add_argument("--routed-def", help="routed DEF, whose utilization is printed too")
    parser.add_argument("--tile-chains", help="scan chain lengths of the tile, one 'chain length' a line")
    parser.add_argument("--placed-def", help="an ECO's start level at placement, for the utilization")
    parser.add_argument("--start-def", help="an ECO's start layout, whose cells the ECO did not add")
    options = parser.parse_args()
    if bool(options.placed_def) != bool(options.start_def):
        parser.error("--placed-def and --start-def go together")

    lef = Lef()
    for path in options.lef + options.macro_lefs:
        lef.read(path)
    design = Def(options.def_file)
    values = read_settings(options.settings)
    design.die = outline(design, values)
    print(f"{options.level}: {options.def_file}")

    report = Report()
    routed = Def(options.routed_def) if options.routed_def else None
    tile_chains = read_tile_chains(options.tile_chains) if options.tile_chains else {}
    placed = Def(options.placed_def) if options.placed_def else None
    start = Def(options.start_def) if options.start_def else None
    check_utilization(options.level, design, lef, values, routed, report, placed, start)
    check_pins(options.level, design, lef, report)
    check_keepouts(design, lef, report)
    check_orientation(design, lef, report)
    check_scan(options.level, design, lef, tile_chains, report)
    check_layers(options.level, design, lef, options.settings, values, report)
    print(f"{report.failures} of 6 checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
