#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : netlist copy with some output ports made wires
# ============================================================================

import argparse
import re
import sys


def module_span(text, top):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"remove_ports.py: no module {top}")
    end = re.search(r"^\s*endmodule\b", text[start.start():], re.M)
    return start.start(), start.start() + end.start()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    begin, end = module_span(text, options.top)
    body = text[begin:end]

    # Port list of the header, up to the first ");"
    header_end = body.index(");")
    header = body[:header_end]
    names = re.search(r"\((.*)", header, re.S).group(1)
    ports = [name.strip() for name in names.split(",") if name.strip()]
    for port in options.port:
        if port not in ports:
            sys.exit(f"remove_ports.py: {options.top} has no port {port}")
    kept = [name for name in ports if name not in options.port]
    header = header[:header.index("(") + 1] + ",\n    ".join(kept)

    # The declaration becomes a wire, so that its driver stays.
    rest = body[header_end:]
    for port in options.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?)"
                             + re.escape(port) + r"\s*;", re.M)
        rest, count = pattern.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", rest)
        if count != 1:
            sys.exit(f"remove_ports.py: no output declaration of {port}")

    with open(options.output, "w") as handle:
        handle.write(text[:begin] + header + rest + text[end:])


if __name__ == "__main__":
    main()
