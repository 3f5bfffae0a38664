#!/usr/bin/env python3
# ============================================================================
# stamp.py : run a flow step when the content of its inputs changes
# ============================================================================

import argparse
import fcntl
import hashlib
import os
import subprocess
import sys


# The content of each input, in the order given, and the settings that are
# not files
def digest(inputs, values):
    total = hashlib.sha256()
    for path in inputs:
        total.update(path.encode() + b"\0")
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
        else:
            total.update(b"<missing>")
        total.update(b"\0")
    for value in values:
        total.update(value.encode() + b"\0")
    return total.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("stamp.py: the command must follow --")
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    options = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    # Two makes can ask for one step at once (CI's test and layout makes
    # both need the ECO's patched copy), and the second would delete what
    # the first is writing. So the step runs under a lock beside its stamp,
    # and the second finds it up to date.
    os.makedirs(os.path.dirname(options.stamp) or ".", exist_ok=True)
    with open(options.stamp + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return run_step(options, command)


def run_step(options, command):
    missing = [path for path in options.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp.py: missing inputs: " + " ".join(missing))

    wanted = digest(options.inputs, options.values)
    name = os.path.splitext(os.path.basename(options.stamp))[0]
    if os.path.isfile(options.stamp):
        with open(options.stamp) as handle:
            held = handle.read().strip()
        if held == wanted and all(os.path.exists(path) for path in options.outputs):
            print(f"{name}: up to date")
            return 0

    # The old stamp goes first, so that a step that fails runs again.
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    absent = [path for path in options.outputs if not os.path.exists(path)]
    if absent:
        sys.exit(f"{name}: the step left out " + " ".join(absent))
    with open(options.stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
