#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off views copied from the signed-off layouts
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

LEVELS = ("trg_tile", "trg_top")


class CannotHandOff(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path):
        raise CannotHandOff(f"missing {path}")
    return path


# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

def signoff_report(folder, config, level):
    """The whole sign-off run of a level's configuration, which must have
    passed, or left open only the misses that signoff/pending lists (OPEN).
    An open level is handed off from its best routed layout, and the
    manifest names its verdict."""
    path = need(os.path.join(folder, config, "report.json"))
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise CannotHandOff(f"{path} is the run of {report.get('top')!r}, not {level}")
    if report.get("verdict") not in ("PASS", "OPEN"):
        raise CannotHandOff(f"{path} says {report.get('verdict')}, and only a passing or open run is handed off")
    return report


def judged(reports, path):
    """The runs that read a file, which must have read it as it is now. Each
    run lists the files that it read with a SHA-256 each."""
    readers = []
    for level, report in reports.items():
        inputs = report.get("inputs", {})
        if path not in inputs:
            continue
        if inputs[path] != sha256(path):
            raise CannotHandOff(f"{path} has changed since the sign-off run of {level}")
        readers.append(level)
    return readers


# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

def groups(text, kind):
    """Bodies of the Liberty groups of a kind, nested braces and all."""
    for start in re.finditer(kind + r"\s*\([^)]*\)\s*\{", text):
        depth = 1
        at = start.end()
        while depth and at < len(text):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        yield text[start.end():at - 1]


def liberty_figures(path):
    """Library name, nominal voltage and the mean of the clock-to-output
    tables of the view."""
    with open(path) as handle:
        text = handle.read()
    name = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.eE+]+)", text, re.M)
    values = []
    for body in groups(text, r"\btiming"):
        if not re.search(r"timing_type\s*:\s*\"?rising_edge\b", body):
            continue
        for table in groups(body, r"\bcell_(?:rise|fall)"):
            numbers = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
            if numbers:
                values += [float(number) for number in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", numbers.group(1))]
    if not name or not voltage or not values:
        raise CannotHandOff(f"{path} has no library name, nominal voltage or clock-to-output table")
    return name.group(1), float(voltage.group(1)), sum(values) / len(values)


def check_views(paths, corners):
    """Each view names its corner, and clock-to-output falls from the slow to
    the fast corner. A view written in a session with several corners loaded
    keeps the slow corner's clock-to-output, which this shows."""
    lines = []
    previous = None
    for corner in corners:
        name, voltage, clock_to_output = liberty_figures(paths[corner])
        if name != f"trg_tile_{corner}":
            raise CannotHandOff(f"{paths[corner]} is library {name}, not trg_tile_{corner}")
        if previous is not None and clock_to_output >= previous:
            raise CannotHandOff(f"{paths[corner]} has no shorter clock-to-output than the corner before it "
                                f"({clock_to_output:.4f} against {previous:.4f} ns)")
        previous = clock_to_output
        lines.append(f"  {os.path.basename(paths[corner]):<24} {voltage:5.2f} V  "
                     f"mean clock to output {clock_to_output:.4f} ns")
    return lines


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def views(build, signoff, corners, configs):
    """(level, target name, source) of every copied view."""
    tile = os.path.join(build, configs["trg_tile"])
    top = os.path.join(build, configs["trg_top"])
    found = [
        ("trg_tile", "trg_tile.lef", os.path.join(tile, "views", "trg_tile.lef")),
        ("trg_tile", "trg_tile.gds", os.path.join(tile, "final.gds")),
        ("trg_tile", "trg_tile.v", os.path.join(tile, "final.v")),
    ]
    for corner, name in corners.items():
        found.append(("trg_tile", f"trg_tile_{corner}.lib", os.path.join(tile, "views", f"trg_tile_{corner}.lib")))
        found.append(("trg_tile", f"trg_tile_{corner}.spef", os.path.join(signoff, configs["trg_tile"], "parasitics", f"{name}.spef")))
    found += [
        ("trg_top", "trg_top.gds", os.path.join(top, "final.gds")),
        ("trg_top", "trg_top.v", os.path.join(top, "final.v")),
    ]
    for corner, name in corners.items():
        found.append(("trg_top", f"trg_top_{corner}.spef", os.path.join(signoff, configs["trg_top"], "parasitics", f"{name}.spef")))
    return found


def copy(args, corners, configs):
    lines = []
    reports = {level: signoff_report(args.signoff, configs[level], level) for level in LEVELS}
    for level in LEVELS:
        lines.append(f"{level:<10} sign-off {reports[level]['verdict']}, {os.path.join(args.signoff, configs[level])}")

    # Each level's layout must be the one that its run judged, and every other
    # view that a run read must be unchanged since.
    for level in LEVELS:
        for name in ("final.def", "final.gds"):
            path = need(os.path.join(args.build, configs[level], name))
            if level not in judged(reports, path):
                raise CannotHandOff(f"the sign-off run of {level} lists no {path} among what it read")
    for level, name, source in views(args.build, args.signoff, corners, configs):
        readers = judged(reports, need(source))
        if readers:
            origin = "read by the run of " + " and ".join(readers)
        elif os.path.commonpath([source, args.signoff]) == os.path.normpath(args.signoff):
            origin = "extracted by the run"
        else:
            origin = "read by no run"
        lines.append(f"  {source:<56} {origin}")
    libraries = {corner: os.path.join(args.build, configs["trg_tile"], "views", f"trg_tile_{corner}.lib")
                 for corner in corners}
    lines += check_views(libraries, list(corners))

    # Only what the hand-off writes is removed, whatever folder it is given.
    for folder in LEVELS + ("check", "logs"):
        if os.path.isdir(os.path.join(args.out, folder)):
            shutil.rmtree(os.path.join(args.out, folder))
    if os.path.exists(os.path.join(args.out, "manifest.txt")):
        os.remove(os.path.join(args.out, "manifest.txt"))
    for level, name, source in views(args.build, args.signoff, corners, configs):
        target = os.path.join(args.out, level, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
    lines.append(f"copied {len(views(args.build, args.signoff, corners, configs))} views to {args.out}")
    return lines


def manifest(args, corners, configs):
    """Every file of the hand-off with its size and SHA-256, and where it came
    from."""
    sources = {os.path.join(level, name): source
               for level, name, source in views(args.build, args.signoff, corners, configs)}
    rows = []
    for level in LEVELS:
        folder = os.path.join(args.out, level)
        if not os.path.isdir(folder):
            raise CannotHandOff(f"missing {folder}")
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            key = os.path.join(level, name)
            constraints = re.match(r"(\w+)\.(\w+)\.\w+\.sdc$", name)
            if key in sources:
                origin = sources[key]
            elif constraints:
                origin = f"constraints/{constraints.group(1)}.{constraints.group(2)}.sdc on the routed layout"
            else:
                raise CannotHandOff(f"{path} is no view of the hand-off")
            rows.append((key, os.path.getsize(path), sha256(path), origin))
    for level, name, source in views(args.build, args.signoff, corners, configs):
        if os.path.join(level, name) not in [row[0] for row in rows]:
            raise CannotHandOff(f"missing {os.path.join(args.out, level, name)}")
    width = max(len(row[0]) for row in rows)
    text = [f"{'file':<{width}} {'bytes':>12}  {'sha256':<64}  source"]
    text += [f"{key:<{width}} {size:>12}  {digest}  {origin}" for key, size, digest, origin in rows]
    with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    return [f"manifest of {len(rows)} files in {os.path.join(args.out, 'manifest.txt')}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("copy", "manifest"))
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--corner", action="append", required=True,
                        help="CORNER=NAME, the flow's corner and sign-off's name of it")
    parser.add_argument("--top-config", default="trg_top",
                        help="the top's configuration, whose layout and sign-off run are handed off")
    args = parser.parse_args()

    corners = dict(item.split("=", 1) for item in args.corner)
    configs = {"trg_tile": "trg_tile", "trg_top": args.top_config}
    try:
        lines = copy(args, corners, configs) if args.step == "copy" else manifest(args, corners, configs)
    except (CannotHandOff, OSError, ValueError) as error:
        print(f"handoff: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
