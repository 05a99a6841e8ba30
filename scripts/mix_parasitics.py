#!/usr/bin/env python3
"""Parasitics of one layout with the clock nets taken from a second extraction of it and every other net from the first."""

import argparse
import re
import sys

D_NET = re.compile(r"^\*D_NET (\S+) ")


def split(path):
    """Text before the first net, and each net's block by its SPEF name."""
    head, blocks, current, name = [], {}, None, None
    with open(path) as spef:
        for line in spef:
            match = D_NET.match(line)
            if match:
                name = match.group(1)
                current = blocks.setdefault(name, [])
            if current is None:
                head.append(line)
            else:
                current.append(line)
    return head, blocks


def name_map(head):
    names, inside = {}, False
    for line in head:
        if line.startswith("*NAME_MAP"):
            inside = True
        elif inside and line.startswith("*") and line[1:2].isdigit():
            index, name = line.split(None, 1)
            names[name.strip()] = index
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="parasitics that give every net but the clock nets")
    parser.add_argument("--clock-from", required=True, help="parasitics that give the clock nets")
    parser.add_argument("--clock-nets", required=True, help="one clock net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_head, base_blocks = split(args.base)
    clock_head, clock_blocks = split(args.clock_from)
    units = [line for line in base_head if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"))]
    if units != [line for line in clock_head if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"))]:
        sys.exit("mix: the two parasitics have different units")
    names = name_map(base_head)
    if names != name_map(clock_head):
        sys.exit("mix: the two parasitics name their nets differently, so their nets can't be paired")

    # a clock net without wires, such as a clock gate's output that abuts its first buffer, has parasitics in
    # neither extraction
    clock_nets = [line.strip() for line in open(args.clock_nets) if line.strip()]
    taken, unwired = 0, 0
    for net in clock_nets:
        key = names.get(net, net)
        if key not in base_blocks and key not in clock_blocks:
            unwired += 1
            continue
        if key not in base_blocks or key not in clock_blocks:
            sys.exit(f"mix: clock net {net} is in only one of the parasitics")
        base_blocks[key] = clock_blocks[key]
        taken += 1
    if taken == 0:
        sys.exit("mix: no clock net of the list is in the parasitics")

    with open(args.out, "w") as out:
        out.writelines(base_head)
        for block in base_blocks.values():
            out.writelines(block)
    print(f"mix: {taken} clock nets from {args.clock_from}, {len(base_blocks) - taken} nets from {args.base}, "
          f"{unwired} clock nets without wires")


if __name__ == "__main__":
    main()
