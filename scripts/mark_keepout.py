#!/usr/bin/env python3
"""Give the block's abstract its outline without the keep-out, as OVERLAP shapes."""

import argparse
import re
import sys


def read_outline(path):
    values = {}
    for line in open(path):
        match = re.match(r"set (\w+) \{?([^}]*)\}?\s*$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).split()
    die = [float(v) for v in values["die"]]
    keepout = [float(v) for v in values["keepout"]]
    return die, keepout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    die, keepout = read_outline(args.outline)
    left, bottom, right, top = die
    keep_left, keep_bottom = keepout[0], keepout[1]
    if not (left < keep_left < right and bottom < keep_bottom < top):
        sys.exit(f"mark_keepout: keep-out {keepout} is not a corner of the die {die}")

    # the block is the die less its northeast corner: the full width below the keep-out, and the
    # part west of it above
    shapes = [(left, bottom, right, keep_bottom), (left, keep_bottom, keep_left, top)]
    rectangles = "".join(f"      RECT {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in shapes)

    text = open(args.lef).read()
    if "LAYER OVERLAP" in text:
        sys.exit("mark_keepout: the abstract already has OVERLAP shapes")
    obstructions = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", text, re.S | re.M)
    if not obstructions:
        sys.exit("mark_keepout: the abstract has no obstructions")

    # obstructions are cut to the outline, so that the keep-out stays free for the top, and
    # TopMetal2, which the block leaves to the top, carries none
    body = ["    LAYER OVERLAP ;\n", rectangles]
    layer = None
    for line in obstructions.group(1).splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            if layer != "TopMetal2":
                body.append(line + "\n")
        elif fields[:1] == ["RECT"] and layer is not None:
            if layer == "TopMetal2":
                continue
            a, b, c, d = (float(v) for v in fields[1:5])
            for e, f, g, h in shapes:
                box = (max(a, e), max(b, f), min(c, g), min(d, h))
                if box[0] < box[2] and box[1] < box[3]:
                    body.append("      RECT %.3f %.3f %.3f %.3f ;\n" % box)
        elif fields:
            sys.exit(f"mark_keepout: unexpected line in the obstructions: {line.strip()}")
    text = text[:obstructions.start(1)] + "".join(body) + text[obstructions.end(1):]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
