# ============================================================================
# own_check.py : verdict and report file of an own check
# ============================================================================

import sys


class CannotRun(Exception):
    pass


def finish(lines, misses, out=None):
    """Prints the report with its result line, writes it to out, and gives the
    exit status: 0 pass, 1 misses, 2 when the check could not run (misses is
    None)."""
    if misses is None:
        lines.append("result   FAIL (check could not run)")
    else:
        lines.append(f"result   {'FAIL (%d misses)' % misses if misses else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    if out:
        with open(out, "w") as handle:
            handle.write(text + "\n")
    if misses is None:
        return 2
    return 1 if misses else 0
