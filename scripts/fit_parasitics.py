#!/usr/bin/env python3
# ============================================================================
# fit_parasitics.py : wire and via parasitics fitted to sign-off
# ============================================================================

import argparse
import collections
import re
import sys

import numpy as np

# Corners of the flow and the names that sign-off gives its SPEFs
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# The samples price one layer at 1e-3 pF a micron, and placement wires and
# vias at 1 ohm.
UNIT = 1e-3


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    scales = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = 1.0
    in_map = False
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                words = line.split()
                head = words[0]
                if head == "*C_UNIT":
                    capacitance_unit = float(words[1]) * scales[words[2].upper()]
                elif head == "*R_UNIT":
                    resistance_unit = float(words[1]) * scales[words[2].upper()]
                elif head == "*NAME_MAP":
                    in_map = True
                elif head == "*D_NET":
                    in_map = False
                    net = names.get(words[1], plain(words[1]))
                    total = float(words[2])
                    resistance = 0.0
                    section = None
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    nets[net] = (total * capacitance_unit, resistance * resistance_unit)
                    net = None
                    section = None
                elif in_map and len(words) == 2:
                    names[head] = plain(words[1])
            elif section == "*RES":
                words = line.split()
                if len(words) >= 4:
                    resistance += float(words[3])
    if not nets:
        sys.exit(f"fit_parasitics: no net in {path}")
    return nets


def read_def(path):
    """Use of each net, its routed length (um) on each layer and its via count."""
    nets = {}
    units = 1000
    inside = False
    net = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            at = 0
            while at < len(words):
                word = words[at]
                if word == "-" and net is None:
                    net = {"clock": False, "length": collections.Counter(), "vias": 0}
                    nets[plain(words[at + 1])] = net
                    at += 2
                elif net is None:
                    at += 1
                elif word == ";":
                    net = layer = last = None
                    at += 1
                elif word == "+" and words[at + 1] == "USE":
                    net["clock"] = words[at + 2] == "CLOCK"
                    at += 3
                elif word == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER"):
                    layer, last = words[at + 2], None
                    at += 3
                elif word == "NEW":
                    layer, last = words[at + 1], None
                    at += 2
                elif word in ("RECT", "VIRTUAL"):
                    at = words.index(")", at) + 1
                elif word == "(":
                    end = words.index(")", at)
                    point = words[at + 1:end]
                    if layer is not None and len(point) >= 2:
                        x = last[0] if point[0] == "*" else int(point[0])
                        y = last[1] if point[1] == "*" else int(point[1])
                        if last is not None:
                            net["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                        last = (x, y)
                    at = end + 1
                else:
                    if layer is not None and last is not None and re.match(r"(?i)(top)?via", word):
                        net["vias"] += 1
                    at += 1
    return nets


def cut_resistances(lef):
    """RESISTANCE of each cut layer of the technology LEF (ohm), which sign-off sets."""
    found = {}
    text = open(lef).read()
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M):
            value = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
            if value:
                found[name] = float(value.group(1))
    return found


# ----------------------------------------------------------------------------
# Fits
# ----------------------------------------------------------------------------

def through_origin(columns, target, positive=True):
    columns = np.asarray(columns, dtype=float)
    if columns.ndim == 1:
        columns = columns[:, None]
    values, *_ = np.linalg.lstsq(columns, np.asarray(target, dtype=float), rcond=None)
    if positive and (values <= 0).any():
        sys.exit(f"fit_parasitics: a fitted value is not positive: {values}")
    return values


def spread(predicted, target):
    """Share of sign-off's figure that the fit gives: total, median, 5th and 95th percentile."""
    predicted = np.asarray(predicted)
    target = np.asarray(target)
    keep = target > 0
    ratio = predicted[keep] / target[keep]
    return (predicted.sum() / target.sum(), np.median(ratio),
            np.percentile(ratio, 5), np.percentile(ratio, 95))


def main():
    parser = argparse.ArgumentParser(description="Fits the flow's parasitics to sign-off's extraction.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "SIGNOFF", "SAMPLES"),
                        help="routed DEF, sign-off run folder and samples folder of a level")
    parser.add_argument("--lef", required=True, help="technology LEF, for the cut resistances")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    cuts = cut_resistances(arguments.lef)
    rows = collections.defaultdict(list)
    layers = []
    for name, def_path, signoff, samples in arguments.level:
        routed = read_def(def_path)
        pricing = dict(line.split(None, 1) for line in open(f"{samples}/pricing").read().splitlines())
        level_layers = pricing["layers"].split()
        wire_ohms = float(pricing["wire_ohms"])
        layers += [layer for layer in level_layers if layer not in layers]
        reference = {corner: read_spef(f"{signoff}/parasitics/{file}.spef") for corner, file in CORNERS.items()}
        extraction = read_spef(f"{samples}/extraction.spef")
        groute = {layer: read_spef(f"{samples}/groute_{layer}.spef") for layer in level_layers}
        groute_vias = read_spef(f"{samples}/groute_vias.spef")
        place = read_spef(f"{samples}/place.spef")
        place_vias = read_spef(f"{samples}/place_vias.spef")
        for net, shape in routed.items():
            if not sum(shape["length"].values()) or net not in reference["typ"] or net not in extraction:
                continue
            # Every global-route sample has the same wire resistance, and
            # the via sample adds 1 ohm a via to it.
            wire = groute[level_layers[0]].get(net, (0.0, 0.0))[1]
            row = {
                "level": name, "net": net, "clock": shape["clock"], "routed": shape["length"], "vias": shape["vias"],
                "extraction": extraction[net][0],
                "groute": {layer: groute[layer].get(net, (0.0, 0.0))[0] / UNIT for layer in level_layers},
                "groute_wire": wire / wire_ohms,
                "groute_vias": groute_vias.get(net, (0.0, 0.0))[1] - wire,
                "place": place[net][0] / UNIT if net in place else None,
                "place_vias": place_vias.get(net, (0.0, 0.0))[1] - place.get(net, (0.0, 0.0))[1],
            }
            for corner in CORNERS:
                row[corner] = reference[corner][net]
            rows["clock" if shape["clock"] else "signal"].append(row)
        print(f"{name}: {sum(len(v) for v in rows.values())} routed nets so far", file=sys.stderr)

    # Every cut that the routing layers use must cost alike, since the
    # global-route samples count vias without telling them apart.
    used = [f"Via{index}" for index in range(1, len(layers) + 1)]
    via_ohms = {cuts[cut] for cut in used}
    if len(via_ohms) != 1:
        sys.exit(f"fit_parasitics: cuts {used} differ in resistance: {via_ohms}")
    via_ohms = via_ohms.pop()

    signal = rows["signal"]
    clock = rows["clock"]
    every = signal + clock

    # Sign-off's own figures per routed micron at the typical corner
    physical = {}
    for kind, group in (("signal", signal), ("clock", clock)):
        lengths = [[row["routed"].get(layer, 0.0) for layer in layers] for row in group]
        physical[kind] = (through_origin(lengths, [row["typ"][0] for row in group]),
                          through_origin(lengths, [row["typ"][1] - via_ohms * row["vias"] for row in group]))
        routed = sum(sum(row["routed"].values()) for row in group)
        ohms = sum(row["typ"][1] - via_ohms * row["vias"] for row in group)
        physical[kind] += (ohms / routed,)
    fits = {}
    checks = []
    for corner in CORNERS:
        fit = {}

        # Extraction: one capacitance scale over every net
        scale = through_origin([row["extraction"] for row in every], [row[corner][0] for row in every])[0]
        fit["scale"] = scale
        checks.append((corner, "extraction", spread([row["extraction"] * scale for row in every],
                                                    [row[corner][0] for row in every])))

        # Global-route estimate: capacitance of signal nets by layer, and
        # one wire resistance for all layers, as sign-off's are alike
        lengths = [[row["groute"].get(layer, 0.0) for layer in layers] for row in signal]
        capacitance = through_origin(lengths, [row[corner][0] for row in signal])
        ohms = through_origin([row["groute_wire"] for row in signal],
                              [row[corner][1] - via_ohms * row["groute_vias"] for row in signal])[0]
        for layer, farads in zip(layers, capacitance):
            fit[layer] = (ohms * 1e-3, farads)
        for kind, group in (("signal", signal), ("clock", clock)):
            predicted = [sum(capacitance[i] * row["groute"].get(layer, 0.0) for i, layer in enumerate(layers))
                         for row in group]
            checks.append((corner, f"global route, {kind}", spread(predicted, [row[corner][0] for row in group])))

        # Placement estimate: one value for all layers, signal and clock apart
        for kind, group in (("signal", signal), ("clock", clock)):
            placed = [row for row in group if row["place"]]
            length = [row["place"] for row in placed]
            farads = through_origin(length, [row[corner][0] for row in placed])[0]
            ohms = through_origin(length, [row[corner][1] - via_ohms * row["place_vias"] for row in placed],
                                  positive=False)[0]
            # Placement counts more vias on clock nets than the router lays,
            # and where they alone exceed sign-off's resistance the wire takes
            # sign-off's own resistance per routed micron.
            if ohms <= 0:
                ohms = physical[kind][2]
                print(f"{corner} placement, {kind}: vias alone exceed sign-off's resistance, "
                      f"wire at {ohms:.4f} ohm/um", file=sys.stderr)
            fit[kind] = (ohms * 1e-3, farads)
            checks.append((corner, f"placement, {kind}", spread([farads * value for value in length],
                                                                [row[corner][0] for row in placed])))
        fits[corner] = fit

    levels = " and ".join(f"{name} ({sum(1 for row in every if row['level'] == name)} nets)"
                          for name, *_ in arguments.level)
    command = " ".join(["scripts/fit_parasitics.py"] + [word for word in sys.argv[1:]])
    lines = [
        "# " + "=" * 76,
        "# parasitics.tcl : wire and via parasitics fitted to sign-off",
        "# " + "=" * 76,
        "",
        "# Generated by scripts/fit_parasitics.py (make fit_parasitics), do not",
        f"# edit. It fits {levels} to sign-off's",
        "# extraction at " + ", ".join(list(CORNERS.values())[:-1]) + " and " + list(CORNERS.values())[-1] + ",",
        "# and was run as",
        *wrap_comment(command),
        "",
        "# " + "-" * 76,
        "# Cut resistance (kohm)",
        "# " + "-" * 76,
        "",
        "# Sign-off takes each cut's resistance from the LEF, and so does the",
        "# extraction, since the command sets the layer's value in the database.",
    ]
    for cut, ohms in cuts.items():
        if cut == "Cont":
            continue
        lines.append(f"set_layer_rc -via {cut:<8s} -resistance {ohms * 1e-3:.4g}")
    lines += [
        "",
        "# " + "-" * 76,
        "# Capacitance scale of the nominal extraction at each corner",
        "# " + "-" * 76,
        "",
        "set ::extraction_scale {",
    ]
    for corner in CORNERS:
        lines.append(f"    {corner:<5s} {fits[corner]['scale']:.4f}")
    lines += [
        "}",
        "",
        "# " + "-" * 76,
        "# Estimates by corner: resistance (kohm/um) and capacitance (pF/um)",
        "# " + "-" * 76,
        "",
        "# The layers price the global routes of every net, and signal and clock",
        "# wires price placement. Metal1 and the top metals carry no signal",
        "# routing and are left unset.",
        "set ::estimate_rc {",
    ]
    for corner in CORNERS:
        lines.append(f"    {corner} {{")
        for key in layers + ["signal", "clock"]:
            ohms, farads = fits[corner][key]
            lines.append(f"        {key:<7s} {{{ohms:.4e} {farads:.4e}}}")
        lines.append("    }")
    lines += [
        "}",
        "",
        "foreach scene $::scenes {",
        "    set values [dict get $::estimate_rc [lindex [split $scene _] end]]",
        "    foreach layer {" + " ".join(layers) + "} {",
        "        lassign [dict get $values $layer] resistance capacitance",
        "        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance -corner $scene",
        "    }",
        "    foreach kind {signal clock} {",
        "        lassign [dict get $values $kind] resistance capacitance",
        "        set_wire_rc -$kind -resistance $resistance -capacitance $capacitance -corner $scene",
        "    }",
        "}",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{'corner':6s} {'source':22s} {'total':>7s} {'median':>7s} {'p5':>7s} {'p95':>7s}")
    for corner, source, (total, median, low, high) in checks:
        print(f"{corner:6s} {source:22s} {total:7.3f} {median:7.3f} {low:7.3f} {high:7.3f}")
    print("sign-off per routed micron at typ (fF/um, ohm/um):")
    for kind, (farads, ohms, _) in physical.items():
        print(f"  {kind:6s} " + "  ".join(f"{layer} {farad * 1e3:.4f} {ohm:.4f}"
                                           for layer, farad, ohm in zip(layers, farads, ohms)))
    print(f"wrote {arguments.out}")


def wrap_comment(text, width=76):
    lines = []
    line = "#  "
    for word in text.split():
        if len(line) + len(word) + 1 > width:
            lines.append(line)
            line = "#  "
        line += " " + word
    lines.append(line)
    return lines


if __name__ == "__main__":
    main()
