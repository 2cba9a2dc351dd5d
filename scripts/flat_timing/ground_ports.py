#!/usr/bin/env python3
# ==============================================================================
# ground_ports.py : block SPEF with its port nodes' coupling grounded
# ==============================================================================
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Ground every coupling capacitance that touches a port node of a SPEF")
    parser.add_argument("spef")
    parser.add_argument("out")
    arguments = parser.parse_args()

    lines = Path(arguments.spef).read_text().split("\n")
    ports = set()
    in_ports = False
    for line in lines:
        fields = line.split()
        if line.startswith("*PORTS"):
            in_ports = True
            continue
        if in_ports:
            if not fields or re.match(r"^\*[A-Z_]+", fields[0]):
                break
            ports.add(fields[0])
    if not ports:
        print(f"ground_ports: no *PORTS section in {arguments.spef}", file=sys.stderr)
        return 1

    output = []
    net = None
    own = set()
    in_cap = False
    grounded = 0
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            net = fields[1]
            own = set()
            in_cap = False
        elif line.startswith("*CONN"):
            in_cap = False
        elif line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*RES") or line.startswith("*END"):
            in_cap = False
        elif net and len(fields) >= 2 and fields[0] in ("*P", "*I"):
            own.add(fields[1])
        elif in_cap and len(fields) == 4:
            index, first, second, value = fields
            if first in ports or second in ports:
                def mine(node):
                    return node in own or node.split(":")[0] == net
                if mine(first) and not mine(second):
                    line = f"{index} {first} {value}"
                elif mine(second) and not mine(first):
                    line = f"{index} {second} {value}"
                else:
                    print(f"ground_ports: {net}: coupling {first} {second} belongs to neither side", file=sys.stderr)
                    return 1
                grounded += 1
        output.append(line)
    Path(arguments.out).write_text("\n".join(output))
    print(f"ground_ports: {grounded} couplings at {len(ports)} ports grounded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
