#!/usr/bin/env python3
# ============================================================================
# check_latency.py : trigger latency from the top's sign-off run
# ============================================================================

import argparse
import json
import sys

LATENCY_LIMIT = 21
FIGURES = ("bench_trigger_latency_cycles", "bench_max_trigger_latency_cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off report.json of trg_top")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        if report.get("top") != "trg_top":
            raise ValueError(f"{args.report} is the report of {report.get('top')!r}")
        figures = report.get("figures", {})

        # The testbench also gives the largest latency it saw, where it has one.
        if FIGURES[0] not in figures:
            raise ValueError(f"{args.report} has no figure {FIGURES[0]} (verdict {report.get('verdict')})")
        for name in FIGURES:
            if name not in figures:
                continue
            value = float(figures[name])
            met = value <= LATENCY_LIMIT
            if not met:
                status = 1
            lines.append(f"{name:<36} {value:6.1f} cycles  limit {LATENCY_LIMIT}  {'met' if met else 'MISSED'}")
        lines.append(f"{'report':<36} {args.report}")
    except (OSError, ValueError, TypeError) as error:
        lines.append(f"cannot run: {error}")
        status = 2

    lines.append(f"result   {('PASS', 'FAIL', 'FAIL (check could not run)')[status]}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
