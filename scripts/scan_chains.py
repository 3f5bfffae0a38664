#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace the scan chains of a stitched netlist
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w+|dlyb\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam"}


def fail(message):
    sys.exit(f"scan_chains.py: {message}")


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Pin directions and block flags of every macro, with buses as bits."""
    pins = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return pins, blocks


def pin_bits(cell_pins, base):
    """Bits of a pin, most significant first, as the netlist connects them."""
    if base in cell_pins:
        return [base]
    indexed = []
    for name in cell_pins:
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
        if match:
            indexed.append((int(match.group(1)), name))
    return [name for _, name in sorted(indexed, reverse=True)]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit -> direction
        self.widths = {}         # bus -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: net})
        self.driver = {}         # net -> (index or "port", pin)
        self.loads = defaultdict(list)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def find_module(text, top):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        fail(f"no module {top}")
    end = re.search(r"^\s*endmodule\b", text[start.start():], re.M)
    return text[start.end():start.start() + end.start()]


def split_list(text):
    """Splits on commas that are not inside braces."""
    items, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(char)
    items.append("".join(current))
    return [item.strip() for item in items if item.strip()]


def expand(module, expression):
    """Net bits of an expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in split_list(expression[1:-1]):
            bits.extend(expand(module, item))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xz]+)", expression)
    if constant:
        return ["1'b" + digit for digit in constant.group(2)]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    match = re.fullmatch(r"([\w$]+)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        fail(f"cannot read the connection {expression!r} in {module.name}")
    name, high, low = match.groups()
    if high is None:
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_module(path, top, lef_pins):
    with open(path) as handle:
        body = find_module(strip_comments(handle.read()), top)
    module = Module(top)
    statements = body[body.index(";") + 1:].split(";")

    for statement in statements:
        match = re.match(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$",
                         statement, re.S)
        if not match:
            continue
        kind, msb, lsb, names = match.groups()
        for name in split_list(names):
            name = name.split()[0] if name.startswith("\\") else name
            if msb is not None:
                module.widths[name] = (int(msb), int(lsb))
            if kind in ("input", "output", "inout"):
                for bit in expand(module, name):
                    module.ports[bit] = kind

    for statement in statements:
        match = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, connections = match.groups()
        if cell not in lef_pins:
            fail(f"no LEF for cell {cell} of {name}")
        pins = {}
        for connection in split_list(connections):
            pin_match = re.fullmatch(r"\.(\\\S+|[\w$]+)\s*\((.*)\)", connection, re.S)
            if not pin_match:
                fail(f"cannot read {connection!r} of {name}")
            base, expression = pin_match.groups()
            nets = expand(module, expression)
            bits = pin_bits(lef_pins[cell], base)
            if len(bits) != len(nets):
                fail(f"{name}.{base} has {len(bits)} bits and {len(nets)} nets")
            pins.update(zip(bits, nets))
        module.instances.append((cell, name, pins))

    # A port joined to a net of another name is written as an assignment.
    aliases = []
    for statement in statements:
        match = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
        if not match:
            continue
        targets = expand(module, match.group(1))
        sources = expand(module, match.group(2))
        if len(targets) != len(sources):
            fail(f"cannot read the assignment {statement.strip()!r}")
        aliases.extend(zip(targets, sources))

    for bit, direction in module.ports.items():
        if direction == "input":
            module.driver[bit] = ("port", bit)
        else:
            module.loads[bit].append(("port", bit))
    for target, source in aliases:
        if module.ports.get(target) == "output":
            module.loads[source].append(("port", target))
        elif module.ports.get(source) == "input":
            module.driver[target] = ("port", source)
        else:
            fail(f"an assignment of {target} from {source} joins no port")
    for index, (cell, name, pins) in enumerate(module.instances):
        for pin, net in pins.items():
            if lef_pins[cell].get(pin) == "output":
                module.driver[net] = (index, pin)
            else:
                module.loads[net].append((index, pin))
    return module


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def single_input(pins, lef_cell):
    inputs = [pin for pin in pins if lef_cell.get(pin) == "input"]
    return inputs[0] if len(inputs) == 1 else None


def single_output(pins, lef_cell):
    outputs = [pin for pin in pins if lef_cell.get(pin) == "output"]
    return outputs[0] if len(outputs) == 1 else None


def next_links(module, net, lef_pins, block_names):
    """Scan inputs that a net reaches through buffers and inverters, each with
    the number of inversions on the way."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in module.loads.get(current, []):
            if load == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, parity))
                continue
            cell, name, pins = module.instances[load]
            if pin == "SCD":
                found.append(("flop", load, parity))
            elif cell in block_names and pin.startswith("scan_in["):
                found.append(("block", (load, pin), parity))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                output = single_output(pins, lef_pins[cell])
                step = 1 if INVERTER.match(cell) else 0
                stack.append((pins[output], parity ^ step))
    return found


def trace_chain(module, index, lef_pins, block_chains, block_names):
    """Elements of chain index from scan_in to scan_out, in shift order."""
    net = f"scan_in[{index}]"
    elements = []
    parity = 0
    visited = set()
    while True:
        links = next_links(module, net, lef_pins, block_names)
        if len(links) != 1:
            names = [describe(module, link) for link in links]
            fail(f"chain {index} of {module.name} forks or ends after {net}: "
                 f"{', '.join(names) or 'nothing'}")
        kind, target, step = links[0]
        parity ^= step
        if kind == "port":
            if target != f"scan_out[{index}]":
                fail(f"chain {index} of {module.name} ends on {target}")
            return elements, parity
        if kind == "flop":
            if target in visited:
                fail(f"chain {index} of {module.name} loops at {module.instances[target][1]}")
            visited.add(target)
            elements.append(("flop", target, parity))
            net = module.instances[target][2]["Q"]
        else:
            load, pin = target
            cell, name, pins = module.instances[load]
            chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = block_chains[cell][chain]
            elements.append(("block", (load, chain), parity))
            parity ^= inner["parity"]
            net = pins[f"scan_out[{chain}]"]


def describe(module, link):
    kind, target, _ = link
    if kind == "port":
        return target
    if kind == "flop":
        return module.instances[target][1]
    return f"{module.instances[target[0]][1]}.{target[1]}"


def reset_sources(module, net, lef_pins, blocks, reset_ports, memo):
    """Reset ports in the fan-in cone of a net. The cone stops at sequential
    cells, macros and blocks."""
    if net in memo:
        return memo[net]
    memo[net] = set()
    driver = module.driver.get(net)
    result = set()
    if driver is None:
        pass
    elif driver[0] == "port":
        if driver[1] in reset_ports:
            result = {driver[1]}
    else:
        cell, name, pins = module.instances[driver[0]]
        if cell not in blocks and "CLK" not in lef_pins[cell]:
            for pin, source in pins.items():
                if lef_pins[cell].get(pin) == "input":
                    result |= reset_sources(module, source, lef_pins, blocks, reset_ports, memo)
    memo[net] = result
    return result


def clear_level(module, net, lef_pins):
    """Constant value on a clear pin through buffers and inverters, or None."""
    parity = 0
    while True:
        if net in ("1'b0", "1'b1"):
            return int(net[-1]) ^ parity
        driver = module.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        cell, name, pins = module.instances[driver[0]]
        if cell in TIES:
            return TIES[cell] ^ parity
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return None
        if INVERTER.match(cell):
            parity ^= 1
        net = pins[single_input(pins, lef_pins[cell])]


def flop_clear(module, index, lef_pins, blocks, reset_ports, memo):
    """Ports whose assertion clears the flop: a set, {'none'} or {'unknown'}."""
    cell, name, pins = module.instances[index]
    clear = pins.get("RESET_B")
    if clear is None:
        return {"none"}
    level = clear_level(module, clear, lef_pins)
    if level == 1:
        return {"none"}
    if level == 0:
        return {"stuck"}
    return reset_sources(module, clear, lef_pins, blocks, reset_ports, memo) or {"unknown"}


# ----------------------------------------------------------------------------
# Analysis of one level
# ----------------------------------------------------------------------------

def analyse(path, top, lef_pins, blocks, block_netlists, reset_ports):
    """Per chain: length, inversions and, for every position from scan_in,
    the inversions before it and the ports that clear it."""
    module = read_module(path, top, lef_pins)
    block_chains = {}
    for block, block_path in block_netlists.items():
        block_chains[block] = analyse(block_path, block, lef_pins, blocks, {}, reset_ports)["chains"]

    count = 0
    while f"scan_in[{count}]" in module.ports:
        count += 1
    if count == 0:
        fail(f"{top} has no scan_in port")

    memo = {}
    chains = []
    on_chain = set()
    for index in range(count):
        elements, parity = trace_chain(module, index, lef_pins, block_chains, set(block_netlists))
        positions = []
        for kind, target, before in elements:
            if kind == "flop":
                on_chain.add(target)
                clears = flop_clear(module, target, lef_pins, blocks, reset_ports, memo)
                positions.append({"before": before, "clears": sorted(clears),
                                  "name": module.instances[target][1]})
            else:
                load, chain = target
                cell, name, pins = module.instances[load]
                inner = block_chains[cell][chain]
                mapped = {port: reset_sources(module, pins[port], lef_pins, blocks, reset_ports, memo)
                          for port in reset_ports if port in pins}
                for position in inner["positions"]:
                    clears = set()
                    for source in position["clears"]:
                        clears |= mapped.get(source, {source} - set(reset_ports))
                    positions.append({"before": before ^ position["before"],
                                      "clears": sorted(clears or {"unknown"}),
                                      "name": f"{name}/{position['name']}"})
        chains.append({"length": len(positions), "parity": parity, "positions": positions,
                       "flops": sum(kind == "flop" for kind, _, _ in elements),
                       "blocks": [module.instances[target[0]][1]
                                  for kind, target, _ in elements if kind == "block"]})

    scan_flops = [index for index, (cell, name, pins) in enumerate(module.instances)
                  if "SCD" in pins]
    plain_flops = [name for cell, name, pins in module.instances
                   if "CLK" in lef_pins[cell] and "Q" in lef_pins[cell] and "SCD" not in lef_pins[cell]]
    return {"chains": chains,
            "off_chain": [module.instances[index][1] for index in scan_flops if index not in on_chain],
            "plain_flops": plain_flops}


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def expected_readout(chain, port):
    """Bits seen at scan_out, first to last, after the chain is filled with
    ones and then the port is pulsed with the clocks stopped."""
    bits = []
    for position in reversed(chain["positions"]):
        clears = position["clears"]
        if "unknown" in clears:
            bits.append("x")
            continue
        stored = 1 ^ position["before"]
        if port in clears or "stuck" in clears:
            stored = 0
        after = chain["parity"] ^ position["before"]
        bits.append(str(stored ^ after))
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST of a hard block whose chains pass through")
    parser.add_argument("--reset-ports", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lef_pins, blocks = read_lef_pins(options.lef)
    block_netlists = dict(item.split("=", 1) for item in options.block)
    result = analyse(options.netlist, options.top, lef_pins, blocks, block_netlists,
                     options.reset_ports)

    os.makedirs(options.out, exist_ok=True)
    arguments = [f"+chains={len(result['chains'])}"]
    lines = [f"{'chain':<6} {'length':>7} {'flops':>7} {'inverted':>9} "
             + " ".join(f"{'cleared by ' + port:>22}" for port in options.reset_ports)
             + f" {'never cleared':>14} {'unknown':>8}  blocks"]
    for index, chain in enumerate(result["chains"]):
        arguments.append(f"+length{index}={chain['length']}")
        arguments.append(f"+inverted{index}={chain['parity']}")
        for port in options.reset_ports:
            with open(os.path.join(options.out, f"chain{index}.{port}.mem"), "w") as handle:
                handle.write("\n".join(expected_readout(chain, port)) + "\n")
        counts = [sum(port in position["clears"] for position in chain["positions"])
                  for port in options.reset_ports]
        never = sum("none" in position["clears"] for position in chain["positions"])
        unknown = sum("unknown" in position["clears"] for position in chain["positions"])
        lines.append(f"{index:<6} {chain['length']:>7} {chain['flops']:>7} {chain['parity']:>9} "
                     + " ".join(f"{count:>22}" for count in counts)
                     + f" {never:>14} {unknown:>8}  {' '.join(chain['blocks'])}")

    lines.append(f"scan flops off every chain: {len(result['off_chain'])}")
    lines.append(f"flops without scan: {len(result['plain_flops'])}")
    with open(os.path.join(options.out, "chains.f"), "w") as handle:
        handle.write("\n".join(arguments) + "\n")
    with open(os.path.join(options.out, "chains.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for name in result["off_chain"] + result["plain_flops"]:
            handle.write(f"  {name}\n")
    with open(os.path.join(options.out, "chains.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    print("\n".join(lines))

    if result["off_chain"] or result["plain_flops"]:
        fail("flops outside the chains, listed in chains.rpt")


if __name__ == "__main__":
    main()
