#!/usr/bin/env python3
# ============================================================================
# breakdown.py : cell area, hold cells and power by class
# ============================================================================

import argparse
import collections
import csv
import re
import sys

# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"area": 0.0, "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INOUT"
                elif name and words[0] == "DIRECTION" and pin:
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
                    pin = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    nets = {}
    clock_nets = set()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    components[unescape(statement[1])] = statement[2]
                else:
                    name = unescape(statement[1])
                    text = " ".join(statement)
                    head = text.split(" + ", 1)[0]
                    nets[name] = [(unescape(instance), pin)
                                  for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    if re.search(r"\+ USE CLOCK", text):
                        clock_nets.add(name)
            statement = []
    return components, nets, clock_nets


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "split", "wire", "max_cap", "max_length", "input", "output")


def is_filler(master):
    return master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")


def is_register(master):
    return re.match(r"sg13g2_(s?dfr|dfrb|dlh|dll|sdf)", master) is not None


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate|inv)_?", master) is not None


def is_delay(master):
    return master.startswith("sg13g2_dlygate")


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------


class Design:
    def __init__(self, components, nets, clock_nets, macros, level):
        self.components = components
        self.nets = nets
        self.clock_nets = clock_nets
        self.macros = macros
        self.level = level
        self.net_of = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.port_is_input(pin) else "INPUT"
        master = self.components.get(instance)
        return self.macros.get(master, {}).get("pins", {}).get(pin, "INOUT")

    def port_is_input(self, port):
        return port not in self.output_ports

    def pins_of(self, instance, direction):
        master = self.components[instance]
        return [pin for pin, way in self.macros[master]["pins"].items()
                if way == direction and (instance, pin) in self.net_of]

    def loads(self, net):
        return [(i, p) for i, p in self.nets.get(net, []) if self.direction(i, p) == "INPUT"]

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    # A chain of buffers and delay cells is followed to the pins it ends on.
    def sinks(self, instance, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for pin in self.pins_of(instance, "OUTPUT"):
            for load, load_pin in self.loads(self.net_of[(instance, pin)]):
                if load != "PIN" and is_buffer(self.components[load]) and load not in seen:
                    seen.add(load)
                    found += self.sinks(load, seen)
                else:
                    found.append((load, load_pin))
        return found

    def source(self, instance):
        for _ in range(64):
            inputs = self.pins_of(instance, "INPUT")
            if not inputs:
                return instance, None
            driver = self.driver(self.net_of[(instance, inputs[0])])
            if driver is None:
                return None, None
            if driver[0] == "PIN" or not is_buffer(self.components[driver[0]]):
                return driver
            instance = driver[0]
        return None, None

    def sink_kind(self, instance, pin):
        if instance == "PIN":
            return "output port " + re.sub(r"[\[\d].*$", "", pin).rstrip("_")
        master = self.components[instance]
        pin = re.sub(r"\[.*$", "", pin)
        if master.startswith("RM_IHPSG13"):
            if "BIST" in pin:
                return "SRAM BIST inputs"
            if pin.endswith("_DIN"):
                return "SRAM data inputs"
            if pin.endswith("_ADDR"):
                return "SRAM address inputs"
            return "SRAM control inputs"
        if master == "trg_tile":
            return "tile inputs " + re.sub(r"(_in)?_?[\[\d].*$", "", pin)
        if is_register(master):
            return {"SCD": "scan shift", "SCE": "scan enable", "RESET_B": "register resets"}.get(pin, "register data")
        if master.startswith("sg13g2_slgcp"):
            return "clock gate enables"
        return "logic"

    def source_kind(self, instance, pin):
        if instance is None:
            return "unknown"
        if instance == "PIN":
            group = re.sub(r"\[.*$", "", pin)
            for prefix in ("smp_", "reg_", "scan_in", "bcast_in_", "rst_", "scan_en", "scan_mode"):
                if group.startswith(prefix):
                    return "port " + prefix.rstrip("_")
            return "port " + group
        master = self.components[instance]
        if master.startswith("RM_IHPSG13"):
            return "SRAM outputs"
        if master == "trg_tile":
            return "tile outputs"
        if master.startswith("sg13g2_tie"):
            return "tie cells"
        if is_register(master):
            module = instance.split(".")[0].split("/")[0]
            return "registers " + re.sub(r"\d+$", "", module)
        return "logic"


def hold_class(design, instance):
    kinds = collections.Counter(design.sink_kind(i, p) for i, p in design.sinks(instance))
    if not kinds:
        return "unloaded"
    sink = kinds.most_common(1)[0][0]
    source = design.source_kind(*design.source(instance))
    return f"{source} to {sink}"


def purpose(design, instance, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAMs"
    if master == "trg_tile":
        return "tiles"
    if is_register(master):
        return "flip-flops"
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if is_buffer(master):
        outputs = design.pins_of(instance, "OUTPUT")
        if outputs and design.net_of[(instance, outputs[0])] in design.clock_nets:
            return "clock buffers"
        if instance.startswith("hold") or is_delay(master):
            return "hold cells"
        if instance.startswith(REPAIR_PREFIXES):
            return "repair buffers"
    return "logic"


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[unescape(row["instance"])] = float(row["total_w"]) * 1e3
    return power


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                groups[unescape(words[2])] = words[1]
    return groups


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def table(title, rows, total=True):
    lines = [title, f"{'class':<58} {'cells':>7} {'area um2':>11} {'power mW':>9}"]
    count = area = power = 0
    for name, (cells, cell_area, cell_power) in sorted(rows.items(), key=lambda item: -item[1][1]):
        lines.append(f"{name:<58} {cells:>7} {cell_area:>11.0f} {cell_power:>9.3f}")
        count += cells
        area += cell_area
        power += cell_power
    if total:
        lines.append(f"{'all':<58} {count:>7} {area:>11.0f} {power:>9.3f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--power", help="instances.tsv of the sign-off power check")
    parser.add_argument("--groups", help="clocks.log of the sign-off power check")
    parser.add_argument("--tile-power-mw", type=float, default=None)
    parser.add_argument("--hold-limit", type=int, help="most hold cells allowed")
    parser.add_argument("--pending", help="list of open misses, whose key leaves a miss open")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    components, nets, clock_nets, = read_def(args.def_file)
    missing = sorted({master for master in components.values() if master not in macros})
    if missing:
        sys.exit(f"breakdown: no LEF for {', '.join(missing)}")
    design = Design(components, nets, clock_nets, macros, args.level)
    design.output_ports = set()
    with open(args.def_file) as handle:
        text = handle.read()
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins_section:
        sys.exit("breakdown: no PINS section in the DEF")
    for name, way in re.findall(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", pins_section.group(1), re.S):
        if way == "OUTPUT":
            design.output_ports.add(unescape(name))

    power = read_power(args.power) if args.power else {}
    groups = read_groups(args.groups) if args.groups else {}
    if args.power:
        unknown = [name for name, master in components.items() if not is_filler(master) and name not in power]
        if unknown:
            sys.exit(f"breakdown: {len(unknown)} cells without power, such as {unknown[0]}")

    purposes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    holds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    power_groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, master in components.items():
        if is_filler(master):
            continue
        area = macros[master]["area"]
        cell_power = power.get(name, 0.0)
        if master == "trg_tile" and args.tile_power_mw is not None:
            cell_power = args.tile_power_mw
        kind = purpose(design, name, master)
        for table_rows, key in ((purposes, kind),):
            table_rows[key][0] += 1
            table_rows[key][1] += area
            table_rows[key][2] += cell_power
        if kind == "hold cells":
            key = hold_class(design, name)
            holds[key][0] += 1
            holds[key][1] += area
            holds[key][2] += cell_power
        group = {"SRAMs": "SRAMs", "tiles": "tiles", "clock buffers": "clock network",
                 "clock gates": "clock network", "flip-flops": "registers"}.get(kind, "logic")
        if groups and groups.get(name) == "clock" and group == "logic":
            group = "clock network"
        power_groups[group][0] += 1
        power_groups[group][1] += area
        power_groups[group][2] += cell_power

    report = [f"{args.level}: {args.def_file}",
              "",
              table("Cell area by purpose", purposes),
              "",
              table("Hold cells by class (source to sink)", holds),
              ""]
    if args.power:
        report.append(table("Power by group", power_groups))
    status = 0
    if args.hold_limit is not None:
        count = purposes["hold cells"][0]
        key = f"{args.level}_hold_cells"
        listed = False
        if args.pending:
            with open(args.pending) as handle:
                listed = any(line.split()[:1] == [key] for line in handle)
        if count <= args.hold_limit:
            verdict = "met"
        elif listed:
            verdict = f"MISSED, open in {args.pending} as {key}"
        else:
            verdict = "MISSED"
            status = 1
        report.append(f"hold cells {count}, limit {args.hold_limit}: {verdict}")
    text = "\n".join(report) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
