#!/usr/bin/env python3
"""Hold the block's LEF abstract to the netlist, the floorplan and the GDS."""

import argparse
import json
import re

import klayout.db as db

DBU = 1000
# interface prefix or port, edge, and the setting that names its layer
PIN_PLAN = [
    ("corr_", "west", "pin_layer_east_west"), ("car_", "west", "pin_layer_east_west"),
    ("dl_", "east", "pin_layer_east_west"), ("ahb_", "east", "pin_layer_east_west"),
    ("clk_fabric", "east", "pin_layer_east_west"), ("rst_fabric_n", "east", "pin_layer_east_west"),
    ("dir_", "south", "pin_layer_south"), ("scan_", "south", "pin_layer_south"),
    ("clk_core", "south", "pin_layer_south"), ("rst_core_n", "south", "pin_layer_south"),
]
COVERED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
TOP_LAYER = "TopMetal2"
# the kit's GDS numbers of the placement boundary and of TopMetal2
GDS_BOUNDARY = (189, 4)
GDS_TOP_METAL = (134, 0)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {what}" + (f": {detail}" if detail else ""))
        if not ok:
            self.failures += 1


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+\{?([^}]*?)\}?\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def box(fields):
    return db.Box(*(round(float(value) * DBU) for value in fields))


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    body = macro.group(2)
    lef = {"name": macro.group(1), "pins": {}, "obstructions": {}}
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    lef["size"] = (round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU))
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    lef["origin"] = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin, re.M)
        use = re.search(r"^\s*USE (\w+) ;", pin, re.M)
        shapes = []
        for port in re.findall(r"^    PORT\n(.*?)^    END\n", pin, re.S | re.M):
            layer = None
            for line in port.splitlines():
                fields = line.split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"]:
                    shapes.append((layer, box(fields[1:5])))
        lef["pins"][name] = (direction.group(1) if direction else None, use.group(1) if use else None, shapes)
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    layer = None
    for line in (obstructions.group(1) if obstructions else "").splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            lef["obstructions"].setdefault(layer, db.Region())
        elif fields[:1] == ["RECT"]:
            lef["obstructions"][layer].insert(box(fields[1:5]))
    return lef


def netlist_ports(path, top):
    ports = {}
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M).group(1)
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 module, re.M):
        bits = [name] if not high else [f"{name}[{bit}]" for bit in range(min(int(high), int(low)),
                                                                           max(int(high), int(low)) + 1)]
        for bit in bits:
            ports[bit] = direction.upper()
    return ports


def def_supplies(path):
    supplies, inside = {}, False
    with open(path) as source:
        for line in source:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) .*\+ SPECIAL .*\+ USE (POWER|GROUND)", line)
                if match:
                    supplies[match.group(1)] = match.group(2)
    return supplies


def pitches(tech_lef):
    found = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(tech_lef).read(), re.S | re.M):
        match = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if match:
            found[name] = round(float(match.group(1)) * DBU)
    return found


def microns(region):
    return ", ".join("(%.3f %.3f %.3f %.3f)" % (b.left / DBU, b.bottom / DBU, b.right / DBU, b.top / DBU)
                     for b in [polygon.bbox() for polygon in region.each()][:3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the supply pins")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--outline", required=True, help="the floorplan stage's record of the outline")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--design", required=True, help="design.json, for the top and its clocks")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    clocks = {clock["port"] for clock in design["clocks"]}
    settings = read_settings(args.settings)
    outline = read_settings(args.outline)
    die = box(outline["die"].split())
    keepout = box(outline["keepout"].split())
    block = db.Region(die) - db.Region(keepout)
    pitch = pitches(args.tech_lef)
    lef = read_lef(args.lef)
    ports = netlist_ports(args.netlist, design["top"])
    supplies = def_supplies(args.def_file)
    report = Report()

    # pins against the netlist's ports and the layout's supplies
    report.check(lef["name"] == design["top"], "macro name", lef["name"])
    signal_pins = {name: entry for name, entry in lef["pins"].items() if entry[1] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    report.check(not missing and not extra, f"signal pins are the netlist's {len(ports)} ports",
                 f"missing {missing[:5]}, extra {extra[:5]}")
    wrong = [name for name, (direction, use, shapes) in signal_pins.items()
             if name in ports and direction != ports[name]]
    report.check(not wrong, "pin directions as the netlist's", ", ".join(wrong[:5]))
    wrong = [f"{name} {use}" for name, (direction, use, shapes) in signal_pins.items()
             if use != ("CLOCK" if name in clocks else "SIGNAL")]
    report.check(not wrong, f"clock pins ({', '.join(sorted(clocks))}) use CLOCK, the others SIGNAL",
                 ", ".join(wrong[:5]))
    supply_pins = {name: entry[1] for name, entry in lef["pins"].items() if entry[1] in ("POWER", "GROUND")}
    report.check(bool(supplies) and supply_pins == supplies, "supply pins and uses as the layout's",
                 f"abstract {supply_pins}, layout {supplies}")
    wrong = [name for name in supply_pins
             if lef["pins"][name][0] != "INOUT" or not lef["pins"][name][2]
             or any(layer != SUPPLY_LAYER for layer, shape in lef["pins"][name][2])]
    report.check(not wrong, f"supply pins are INOUT on {SUPPLY_LAYER} alone", ", ".join(wrong))

    # signal pins on their planned edge and layer, inside the block and below the keep-out
    for prefix, edge, setting in PIN_PLAN:
        layer = settings[setting]
        names = [name for name in signal_pins if name.startswith(prefix)]
        wrong = []
        for name in names:
            shapes = signal_pins[name][2]
            touches = {"west": lambda b: b.left == die.left, "east": lambda b: b.right == die.right,
                       "south": lambda b: b.bottom == die.bottom}[edge]
            if not shapes or any(shape_layer != layer or not touches(shape) or not (db.Region(shape) - block).is_empty()
                                 for shape_layer, shape in shapes):
                wrong.append(name)
        report.check(names and not wrong, f"{prefix}* pins on the {edge} edge on {layer}", ", ".join(wrong[:5]))
    planned = [name for name in signal_pins if not any(name.startswith(prefix) for prefix, edge, setting in PIN_PLAN)]
    report.check(not planned, "every signal pin in the pin plan", ", ".join(planned[:5]))

    # obstructions: the block on every layer from Metal1 to TopMetal1, less one pitch round that layer's pins
    layers = set(lef["obstructions"]) - {"OVERLAP"}
    report.check(layers == set(COVERED_LAYERS), f"obstructions on {COVERED_LAYERS[0]} to {COVERED_LAYERS[-1]}",
                 ", ".join(sorted(layers)))
    for layer in COVERED_LAYERS:
        obstruction = lef["obstructions"].get(layer, db.Region())
        pins, openings = db.Region(), db.Region()
        for name, (direction, use, shapes) in lef["pins"].items():
            for shape_layer, shape in shapes:
                if shape_layer == layer:
                    pins.insert(shape)
                    openings.insert(shape.enlarged(pitch[layer], pitch[layer]))
        uncovered = block - openings - obstruction
        report.check(uncovered.is_empty(), f"{layer}: obstructions cover the block but the pin openings",
                     microns(uncovered))
        report.check((obstruction & pins).is_empty(), f"{layer}: pins free of obstructions", microns(obstruction & pins))
        report.check((obstruction - block).is_empty(), f"{layer}: obstructions inside the block, none in the keep-out",
                     microns(obstruction - block))
    top_shapes = [name for name, entry in lef["pins"].items() if any(layer == TOP_LAYER for layer, shape in entry[2])]
    report.check(TOP_LAYER not in lef["obstructions"] and not top_shapes, f"nothing on {TOP_LAYER}",
                 ", ".join(top_shapes[:5]))

    # the outline and the keep-out
    overlap = lef["obstructions"].get("OVERLAP", db.Region())
    report.check(not overlap.is_empty() and (overlap ^ block).is_empty(), "OVERLAP shape is the die less the keep-out",
                 microns(overlap ^ block))
    report.check((overlap & db.Region(keepout)).is_empty(), "keep-out outside the OVERLAP shape")
    in_keepout = [name for name, entry in lef["pins"].items()
                  if any(not (db.Region(shape) & db.Region(keepout)).is_empty() for layer, shape in entry[2])]
    report.check(not in_keepout, "no pin shape in the keep-out", ", ".join(in_keepout[:5]))

    # size against the floorplan and the GDS
    report.check(lef["origin"] == (0.0, 0.0) and lef["size"] == (die.width(), die.height()),
                 "origin 0 0 and size as the die", "%.3f x %.3f um" % (lef["size"][0] / DBU, lef["size"][1] / DBU))
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    boundary = layout.find_layer(*GDS_BOUNDARY)
    shapes = list(top.shapes(boundary).each()) if boundary is not None else []
    gds_box = shapes[0].bbox() if len(shapes) == 1 else None
    report.check(top.name == lef["name"] and gds_box is not None and gds_box.left == 0 and gds_box.bottom == 0
                 and (gds_box.width(), gds_box.height()) == lef["size"],
                 "size as the GDS's placement boundary", f"{top.name}, {gds_box}")
    report.check(top.bbox() == gds_box, "GDS drawn within its boundary", f"{top.bbox()}")
    top_metal = layout.find_layer(*GDS_TOP_METAL)
    count = 0
    if top_metal is not None:
        iterator = top.begin_shapes_rec(top_metal)
        while not iterator.at_end():
            count += 1
            iterator.next()
    report.check(count == 0, f"GDS has nothing on {TOP_LAYER}", f"{count} shapes")

    print(f"ABSTRACT {'PASS' if report.failures == 0 else 'FAIL'}: {report.failures} failed")
    raise SystemExit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
