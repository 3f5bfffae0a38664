#!/usr/bin/env python3
# ============================================================================
# compare_boundary.py : tile models against flat timing, by corner
# ============================================================================

import argparse
import os
import sys

from own_check import CannotRun, finish

MODEL_LIMIT_NS = 0.100
CHECKS = ("setup", "hold")
KINDS = ("internal", "port", "-")


def read_table(path, corner):
    """Header fields and the rows {(pin, check): (slack, kind, start, end)}
    of one view's boundary table."""
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise CannotRun(f"{path} is empty")
    header = lines[0].split("\t")
    if len(header) != 6 or header[0::2] != ["stage", "corner", "sdc"] or header[3] != corner:
        raise CannotRun(f"{path} holds {' '.join(header)!r}, not a table of the {corner} corner")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in CHECKS or fields[3] not in KINDS:
            raise CannotRun(f"{path} line {number} cannot be read: {line}")
        pin, check, slack, kind, start, end = fields
        if slack != "none":
            try:
                slack = float(slack)
            except ValueError:
                raise CannotRun(f"{path} line {number} cannot be read: {line}")
        rows[(pin, check)] = (slack, kind, start, end)
    if not rows:
        raise CannotRun(f"{path} holds no pins")
    return dict(stage=header[1], sdc=header[5]), rows


def compare(flat, model):
    """Gap (model slack less flat slack) of every pin and check timed in
    either view. A pin that one view times and the other does not is a miss,
    since the model then leaves out a check or adds one."""
    if sorted(flat) != sorted(model):
        raise CannotRun("the flat and model tables list different pins")
    results = {check: dict(compared=0, at_ports=0, worst=None, misses=[]) for check in CHECKS}
    for key in sorted(flat):
        pin, check = key
        flat_slack, flat_kind, start, end = flat[key]
        model_slack, model_kind, _, _ = model[key]
        if flat_slack == "none" and model_slack == "none":
            continue
        result = results[check]
        result["compared"] += 1
        if "port" in (flat_kind, model_kind):
            result["at_ports"] += 1
        path = f"{pin} ({start} -> {end})"
        if "none" in (flat_slack, model_slack):
            result["misses"].append(f"{check:<5} {pin}: flat {flat_slack}, model {model_slack}, timed in one view only")
            continue
        gap = model_slack - flat_slack
        if result["worst"] is None or abs(gap) > abs(result["worst"][0]):
            result["worst"] = (gap, path, flat_slack, model_slack)
        if abs(gap) > MODEL_LIMIT_NS:
            result["misses"].append(f"{check:<5} {path}: flat {flat_slack:.3f}, model {model_slack:.3f}, gap {gap:+.3f}")
    for check in CHECKS:
        if not results[check]["compared"]:
            raise CannotRun(f"no boundary path was timed for {check}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True, help="folder of the boundary tables")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    misses = 0
    try:
        table = []
        details = []
        for corner in args.corner:
            flat_header, flat = read_table(os.path.join(args.checks, f"boundary_flat_{corner}.tsv"), corner)
            model_header, model = read_table(os.path.join(args.checks, f"boundary_model_{corner}.tsv"), corner)
            if flat_header != model_header:
                raise CannotRun(f"the {corner} tables were timed apart: flat {flat_header}, model {model_header}")
            results = compare(flat, model)
            found = sum(len(results[check]["misses"]) for check in CHECKS)
            misses += found
            worst_check = max(CHECKS, key=lambda check: abs(results[check]["worst"][0]) if results[check]["worst"] else -1)
            worst = results[worst_check]["worst"]
            table.append((corner, results, f"{worst_check} {worst[1]}" if worst else "-", found))
            details += [f"{corner:<5} {line}" for check in CHECKS for line in results[check]["misses"]]

        lines.append(f"stage {flat_header['stage']}, constraints of each corner in {os.path.dirname(flat_header['sdc'])}")
        lines.append(f"gap = model slack - flat slack, limit {MODEL_LIMIT_NS * 1000:.0f} ps")
        lines.append("")
        lines.append(f"{'corner':<7} {'setup gap':>10} {'hold gap':>10} {'compared':>9} {'at ports':>9}  {'result':<6}  worst path")
        for corner, results, worst, found in table:
            gaps = [f"{results[check]['worst'][0] * 1000:+7.0f} ps" if results[check]["worst"] else "      -" for check in CHECKS]
            compared = sum(results[check]["compared"] for check in CHECKS)
            at_ports = sum(results[check]["at_ports"] for check in CHECKS)
            lines.append(f"{corner:<7} {gaps[0]:>10} {gaps[1]:>10} {compared:>9} {at_ports:>9}  "
                         f"{'fail' if found else 'pass':<6}  {worst}")
        lines.append("")
        lines.append("largest gap of each corner and check:")
        for corner, results, _, _ in table:
            for check in CHECKS:
                worst = results[check]["worst"]
                if worst:
                    lines.append(f"{corner:<5} {check:<5} {worst[0] * 1000:+5.0f} ps  flat {worst[2]:.3f} ns, "
                                 f"model {worst[3]:.3f} ns  {worst[1]}")
        if details:
            lines.append("")
            lines.append("misses:")
            lines += details
    except (CannotRun, OSError) as error:
        lines.append(f"cannot run: {error}")
        misses = None
    return finish(lines, misses, args.out)


if __name__ == "__main__":
    sys.exit(main())
