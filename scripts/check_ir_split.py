#!/usr/bin/env python3
# ============================================================================
# check_ir_split.py : static IR drop split between the levels
# ============================================================================

import argparse
import json
import re
import sys

from own_check import CannotRun, finish

LEVEL_LIMIT_PCT = 1.5
TOTAL_LIMIT_PCT = 3.0
LEVELS = ("trg_tile", "trg_top")

DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

def rail_drops(level, path):
    """Static drop of each rail in percent, from the items of the ir check."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{level}: cannot read {path}: {error}")

    if report.get("top") != level:
        raise CannotRun(f"{level}: {path} is the report of {report.get('top')!r}")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        raise CannotRun(f"{level}: {path} has no ir check (verdict {report.get('verdict')})")

    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise CannotRun(f"{level}: cannot read the drop of {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise CannotRun(f"{level}: the ir check of {path} has no rail (status {ir.get('status')})")

    # The figure is the worst rail, so both must agree.
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise CannotRun(f"{level}: {path} has no figure ir_drop_pct")
    if abs(figure - max(drops.values())) > 1e-3:
        raise CannotRun(f"{level}: ir_drop_pct {figure:.4f} is not the worst rail of {drops}")
    return drops


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off report.json of a level")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    lines = []
    misses = 0
    try:
        paths = {}
        for entry in args.report:
            level, _, path = entry.partition("=")
            if level not in LEVELS or not path:
                raise CannotRun(f"--report wants LEVEL=PATH with a level of {LEVELS}, not {entry!r}")
            paths[level] = path
        for level in LEVELS:
            if level not in paths:
                raise CannotRun(f"no report given for {level}")

        drops = {level: rail_drops(level, paths[level]) for level in LEVELS}
        rails = sorted(set().union(*drops.values()))

        lines.append(f"{'rail':<8} {'trg_tile':>10} {'trg_top':>10} {'sum':>10}  result")
        for rail in rails:
            values = []
            verdicts = []
            for level in LEVELS:
                value = drops[level].get(rail)
                if value is None:
                    raise CannotRun(f"{level} has no drop for rail {rail}")
                values.append(value)
                if value > LEVEL_LIMIT_PCT:
                    verdicts.append(f"{level} over {LEVEL_LIMIT_PCT} %")
            total = sum(values)
            if total > TOTAL_LIMIT_PCT:
                verdicts.append(f"sum over {TOTAL_LIMIT_PCT} %")
            misses += len(verdicts)
            cells = " ".join(f"{value:8.3f} %" for value in values)
            lines.append(f"{rail:<8} {cells} {total:8.3f} %  {'; '.join(verdicts) or 'met'}")
        lines.append("")
        lines.append(f"limits: {LEVEL_LIMIT_PCT} % a level, {TOTAL_LIMIT_PCT} % summed over the levels")
        for level in LEVELS:
            lines.append(f"{level:<8} {paths[level]}")
    except CannotRun as error:
        lines.append(f"cannot run: {error}")
        misses = None

    return finish(lines, misses, args.out)


if __name__ == "__main__":
    sys.exit(main())
