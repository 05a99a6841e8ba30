#!/usr/bin/env python3
"""Mark the abstract's clock pins and open its obstructions around every pin."""

import argparse
import re
import sys

import klayout.db as db

DBU = 1000


def pitches(tech_lef):
    found = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(tech_lef).read(), re.S | re.M):
        match = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if match:
            found[name] = float(match.group(1))
    return found


def box(fields):
    return db.Box(*(round(float(value) * DBU) for value in fields))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()
    pitch = pitches(args.tech_lef)
    text = open(args.lef).read()

    # clock ports carry the clock's use, which the writer leaves as SIGNAL
    for clock in args.clock:
        pin = re.search(rf"^  PIN {re.escape(clock)}\n(.*?)^  END {re.escape(clock)}\n", text, re.S | re.M)
        if not pin or "    USE SIGNAL ;\n" not in pin.group(1):
            sys.exit(f"abstract_pins: no signal pin {clock} in the abstract")
        body = pin.group(1).replace("    USE SIGNAL ;\n", "    USE CLOCK ;\n")
        text = text[:pin.start(1)] + body + text[pin.end(1):]

    # every pin shape, grown by its layer's pitch, is kept free of obstructions, so that the top's
    # router reaches the pin on its own layer
    openings = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        for port in re.findall(r"^    PORT\n(.*?)^    END\n", body, re.S | re.M):
            layer = None
            for line in port.splitlines():
                fields = line.split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"]:
                    grow = round(pitch[layer] * DBU)
                    openings.setdefault(layer, db.Region()).insert(box(fields[1:5]).enlarged(grow, grow))

    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obstructions:
        sys.exit("abstract_pins: the abstract has no obstructions")
    layers, order, layer = {}, [], None
    for line in obstructions.group(1).splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            order.append(layer)
            layers[layer] = db.Region()
        elif fields[:1] == ["RECT"]:
            layers[layer].insert(box(fields[1:5]))
    body = []
    for layer in order:
        region = layers[layer]
        if layer in openings:
            region = region - openings[layer]
        body.append(f"    LAYER {layer} ;\n")
        pieces = region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        for piece in sorted(pieces.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)):
            if not piece.is_box():
                sys.exit(f"abstract_pins: a non-rectangular obstruction on {layer}")
            shape = piece.bbox()
            body.append("      RECT %.3f %.3f %.3f %.3f ;\n" % (shape.left / DBU, shape.bottom / DBU,
                                                             shape.right / DBU, shape.top / DBU))
    text = text[:obstructions.start(1)] + "".join(body) + text[obstructions.end(1):]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
