#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : verdict of the hand-off SDC read-back
# ============================================================================

import argparse
import json
import os
import re
import sys

from own_check import CannotRun, finish

# The record holds a slack to 2% of the period.
RECORD_SHARE = 0.02


def read(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def signoff_slack(report, kind, mode, corner):
    name = f"{kind}_slack_{mode}_{corner}_ns"
    if name not in report.get("figures", {}):
        raise CannotRun(f"the sign-off report has no figure {name}")
    return float(report["figures"][name])


def session(folder, name, first, count, unmatched):
    """Result fields of one read-back session, less its run time, and the
    unmatched objects of its log."""
    log = read(os.path.join(folder, f"{name}.log"))
    fields = read(os.path.join(folder, f"{name}.txt")).split()
    if len(fields) != count + 1 or fields[:len(first)] != first:
        raise CannotRun(f"{name}.txt cannot be read: {' '.join(fields)}")
    misses = [line.strip() for line in log.splitlines() if re.search(unmatched, line)]
    return fields[:count], misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--results", required=True, help="folder of the read-back sessions")
    parser.add_argument("--report", required=True, help="sign-off report.json of trg_top")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True, help="CORNER=NAME in sign-off")
    parser.add_argument("--unmatched", required=True, help="pattern of a timer warning on an unmatched object")
    parser.add_argument("--canary", required=True, help="log of the load of a misspelled SDC")
    parser.add_argument("--misspelled", required=True, help="the port name misspelled in it")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    misses = 0
    try:
        report = json.loads(read(args.report))
        # An open run (OPEN) is handed off too, and its slack is read back
        # in the same way.
        if report.get("top") != "trg_top" or report.get("verdict") not in ("PASS", "OPEN"):
            raise CannotRun(f"{args.report} is no passing or open run of trg_top")
        period = float(report.get("figures", {}).get("period_ns", 0.0))
        if period <= 0.0:
            raise CannotRun(f"{args.report} has no figure period_ns")
        tolerance = RECORD_SHARE * period

        # A misspelled port must show, or a clean load proves nothing.
        canary = [line.strip() for line in read(args.canary).splitlines()
                  if re.search(args.unmatched, line) and args.misspelled in line]
        if not canary:
            raise CannotRun(f"the SDC with {args.misspelled} loaded with no unmatched warning of it ({args.canary})")

        corners = dict(item.split("=", 1) for item in args.corner)
        lines.append(f"hand-off  {args.handoff}")
        lines.append(f"sign-off  {args.report}")
        lines.append(f"limit     {tolerance:.3f} ns, {RECORD_SHARE:.0%} of the {period} ns period")
        lines.append("")
        lines.append(f"{'mode':<6} {'corner':<6} {'setup':>8} {'sign-off':>9} {'diff':>7}  "
                     f"{'hold':>8} {'sign-off':>9} {'diff':>7}  {'unmatched':>9} {'unannotated':>11}  result")
        details = []
        for mode in args.mode:
            for corner, name in corners.items():
                fields, unmatched = session(args.results, f"{mode}_{corner}", [mode, corner], 5, args.unmatched)
                setup, hold, unannotated = float(fields[2]), float(fields[3]), int(fields[4])
                setup_signoff = signoff_slack(report, "setup", mode, name)
                hold_signoff = signoff_slack(report, "hold", mode, name)
                found = []
                if abs(setup - setup_signoff) > tolerance:
                    found.append("setup")
                if abs(hold - hold_signoff) > tolerance:
                    found.append("hold")
                if unmatched:
                    found.append("unmatched")
                    details += [f"{mode} {corner}: {line}" for line in unmatched]
                if unannotated:
                    found.append("unannotated")
                misses += len(found)
                lines.append(f"{mode:<6} {corner:<6} {setup:8.3f} {setup_signoff:9.3f} {setup - setup_signoff:+7.3f}  "
                             f"{hold:8.3f} {hold_signoff:9.3f} {hold - hold_signoff:+7.3f}  "
                             f"{len(unmatched):9d} {unannotated:11d}  {'MISSED ' + ', '.join(found) if found else 'met'}")
        lines.append("")
        lines.append("tile netlist and parasitics:")
        for corner in corners:
            fields, unmatched = session(args.results, f"parasitics_{corner}", ["parasitics", corner], 3, args.unmatched)
            unannotated = int(fields[2])
            found = (["unmatched"] if unmatched else []) + (["unannotated"] if unannotated else [])
            misses += len(found)
            details += [f"tile {corner}: {line}" for line in unmatched]
            lines.append(f"  {corner:<6} {len(unmatched)} unmatched, {unannotated} loaded nets without parasitics  "
                         f"{'MISSED ' + ', '.join(found) if found else 'met'}")
        lines.append("")
        lines.append(f"misspelled port {args.misspelled}: {canary[0]}")
        if details:
            lines.append("")
            lines.append("unmatched objects:")
            lines += details
    except (CannotRun, OSError, ValueError, KeyError) as error:
        lines.append(f"cannot run: {error}")
        misses = None
    return finish(lines, misses, args.out)


if __name__ == "__main__":
    sys.exit(main())
