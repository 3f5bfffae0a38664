#!/usr/bin/env python3
# ============================================================================
# eco_units.py : cells of an ECO netlist by unit
# ============================================================================

import argparse
import fnmatch
import sys
from collections import Counter, defaultdict

from eco_graft import read_netlist
from cell_count import kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--unit", action="append", required=True, metavar="NAME=PATTERN,...",
                        help="a unit and the names of its registers, gates and output ports")
    options = parser.parse_args()

    units = []
    for item in options.unit:
        name, patterns = item.split("=", 1)
        units.append((name, patterns.split(",")))

    def unit_of(name):
        for unit, patterns in units:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                return unit
        return None

    ports, cells = read_netlist(options.netlist)
    outputs = {bit for name, direction, bits in ports if direction == "output" for bit in bits}

    # A register or gate belongs to the unit of its name. Other cells belong
    # to the first unit, in the order given, of the registers, gates and
    # outputs that they drive.
    readers = defaultdict(list)
    drives = {}
    for master, name, pins in cells:
        for pin, net in pins:
            if pin in ("Q", "X", "Y", "GCLK"):
                drives[name] = net
            else:
                readers[net].append(name)

    owner = {}
    for master, name, pins in cells:
        if kind(master) in ("flop", "clock gate"):
            owner[name] = unit_of(name)
            if owner[name] is None:
                sys.exit(f"eco_units: no unit for {name}")

    def reached(name, seen):
        net = drives.get(name)
        found = set()
        if net in outputs and unit_of(net):
            found.add(unit_of(net))
        for reader in readers.get(net, []):
            if reader in owner:
                found.add(owner[reader])
            elif reader not in seen:
                seen.add(reader)
                found |= reached(reader, seen)
        return found

    order = [unit for unit, _ in units]
    table = defaultdict(Counter)
    for master, name, pins in cells:
        unit = owner.get(name)
        if unit is None:
            found = reached(name, {name})
            if not found:
                sys.exit(f"eco_units: {name} drives no unit")
            unit = min(found, key=order.index)
        table[unit][kind(master)] += 1

    kinds = ("flop", "clock gate", "logic", "buffer")
    print(f"{'unit':<24}" + "".join(f"{k:>12}" for k in kinds) + f"{'all':>8}")
    for unit in order:
        counts = table[unit]
        print(f"{unit:<24}" + "".join(f"{counts[k]:>12}" for k in kinds) + f"{sum(counts.values()):>8}")
    total = Counter()
    for counts in table.values():
        total.update(counts)
    print(f"{'all':<24}" + "".join(f"{total[k]:>12}" for k in kinds) + f"{sum(total.values()):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
