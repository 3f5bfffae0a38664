#!/usr/bin/env python3
# ============================================================================
# cell_count.py : cell counts and areas of a gate netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

# Scan twins of the plain flops, for the area after the scan swap
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def read_instances(path, top):
    """Masters of the instances in module top, from a flat netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.split(r"\bmodule\s+", text)
    body = None
    for module in modules[1:]:
        name = re.match(r"\\?(\S+?)[\s(#;]", module)
        if name and name.group(1) == top:
            body = module
            break
    if body is None:
        sys.exit(f"cell_count.py: no module {top} in {path}")
    masters = Counter()
    for statement in body.split(";"):
        match = re.match(r"\s*(\\?[\w$]+)\s+(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\(", statement, flags=re.S)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    return masters


def kind(master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "buffer"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_s?df", master):
        return "flop"
    if re.match(r"sg13g2_s?l?gcp", master):
        return "clock gate"
    if master.startswith("sg13g2_"):
        return "logic"
    return "block"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    masters = read_instances(options.netlist, options.top)

    count = Counter()
    area = Counter()
    scan_area = 0.0
    for master, number in masters.items():
        group = kind(master)
        count[group] += number
        area[group] += number * sizes.get(master, 0.0)
        scan_area += number * sizes.get(SCAN_TWIN.get(master, master), 0.0)

    total = sum(count.values())
    bare = total - count["buffer"] - count["tie"]
    print(f"Cells of {options.top} in {options.netlist}:")
    print(f"  {'kind':<12} {'cells':>8} {'area um2':>12}")
    for group in ("flop", "clock gate", "logic", "buffer", "tie", "macro", "block"):
        if count[group]:
            print(f"  {group:<12} {count[group]:>8} {area[group]:>12.1f}")
    print(f"  {'all':<12} {total:>8} {sum(area.values()):>12.1f}")
    print(f"  {'no buf/tie':<12} {bare:>8}")
    standard = sum(area[g] for g in ("flop", "clock gate", "logic", "buffer", "tie"))
    scan_standard = scan_area - area["macro"] - area["block"]
    print(f"  standard cell area {standard:.1f} um2, with scan flops {scan_standard:.1f} um2")
    unknown = sorted(m for m in masters if m not in sizes and kind(m) != "block")
    if unknown:
        print("  no size for: " + " ".join(unknown))
    return 0


if __name__ == "__main__":
    sys.exit(main())
