#!/usr/bin/env python3
# ==============================================================================
# view_fault.py : a Liberty view made optimistic on hold
# ==============================================================================
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Move every hold constraint of a Liberty view")
    parser.add_argument("lib")
    parser.add_argument("out")
    parser.add_argument("--hold-ps", type=float, required=True)
    arguments = parser.parse_args()

    text = Path(arguments.lib).read_text()
    groups = re.compile(r"timing\s*\(\s*\)\s*\{[^{}]*timing_type\s*:\s*hold_rising\s*;(?:[^{}]*\{[^{}]*\})*[^{}]*\}")
    values = re.compile(r'(values\s*\(\s*")([^"]*)(")')
    moved = 0

    def move_group(match):
        nonlocal moved
        moved += 1
        return values.sub(lambda found: found.group(1) + ", ".join(
            f"{float(value) + arguments.hold_ps:.5f}" for value in found.group(2).split(",")) + found.group(3),
            match.group(0))

    text = groups.sub(move_group, text)
    if not moved:
        print(f"view_fault: no hold constraint in {arguments.lib}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text(text)
    print(f"view_fault: {moved} hold arcs moved by {arguments.hold_ps:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
