#!/usr/bin/env python3
"""Compare the pins of an abstract with a reference table: every pin's name, direction, use, and the layer and
rectangle of each of its shapes, and the macro's size. --write makes the table from a reference abstract."""

import argparse
import re
import sys


class LefError(Exception):
    pass


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if size is None:
        raise LefError(f"{path}: no SIZE")
    rows = [("SIZE", "", "", "", f"{float(size.group(1)):.3f} {float(size.group(2)):.3f}")]
    pins = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M)
    if not pins:
        raise LefError(f"{path}: no PIN")
    for name, pin in pins:
        direction = re.search(r"^\s*DIRECTION (\S+) ;", pin, re.M)
        use = re.search(r"^\s*USE (\S+) ;", pin, re.M)
        layer = None
        shapes = 0
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M):
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        raise LefError(f"{path}: pin {name} has a RECT before any LAYER")
                    box = " ".join(f"{float(value):.3f}" for value in words[1:5])
                    rows.append(("PIN", name, direction.group(1) if direction else "", use.group(1) if use else "",
                                 f"{layer} {box}"))
                    shapes += 1
                else:
                    raise LefError(f"{path}: pin {name}: unread line '{line.strip()}'")
        if shapes == 0:
            raise LefError(f"{path}: pin {name} has no shape")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--reference", required=True, help="pin table, tab-separated")
    parser.add_argument("--write", action="store_true", help="write the table from the LEF")
    args = parser.parse_args()
    try:
        rows = read_lef(args.lef)
    except (LefError, OSError) as error:
        print(f"PINS FAIL: {error}")
        return 2
    if args.write:
        with open(args.reference, "w") as out:
            out.write(f"# pin table of {args.lef.split('/')[-1]}, written by scripts/check_pins.py --write\n")
            for row in rows:
                out.write("\t".join(row) + "\n")
        print(f"pins: wrote {len(rows) - 1} shapes of {len({r[1] for r in rows if r[0] == 'PIN'})} pins")
        return 0
    reference = []
    for line in open(args.reference):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            print(f"PINS FAIL: unparsed line in {args.reference}: {line.strip()}")
            return 2
        reference.append(tuple(fields))
    reference = sorted(reference)
    missing = sorted(set(reference) - set(rows))
    extra = sorted(set(rows) - set(reference))
    for row in missing:
        print("FAIL missing " + " ".join(field for field in row if field))
    for row in extra:
        print("FAIL new " + " ".join(field for field in row if field))
    pins = len({r[1] for r in rows if r[0] == "PIN"})
    if missing or extra or len(rows) != len(reference):
        print(f"PINS FAIL: {len(missing)} reference shapes missing, {len(extra)} new")
        return 1
    print(f"PINS PASS: {pins} pins and {len(rows) - 1} shapes equal the reference, and the size")
    return 0


if __name__ == "__main__":
    sys.exit(main())
