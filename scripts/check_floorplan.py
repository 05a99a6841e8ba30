#!/usr/bin/env python3
"""Hold a layout (DEF) and the flow's settings to the floorplan, clock gate and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

MACRO_PLAN = {
    "north": ["u_pow0", "u_pow1", "u_wave0"],
    "south": ["u_pow2", "u_pow3", "u_wave1"],
}
FACING = {"N": "south", "FN": "south", "FS": "north", "S": "north"}
PLANNED_FACING = {
    "u_pow0": "south", "u_pow1": "south", "u_wave0": "south",
    "u_pow2": "north", "u_pow3": "north", "u_wave1": "north",
    "u_records": "north", "u_unwrap": "south",
}
SIGNAL_TOP = "Metal5"
# how much farther from its clock port than the nearest row a unit clock gate may stand
CLUSTER_REACH = 50.0
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOLERANCE = 0.5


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
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def read_lef_views():
    platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
    sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    files = [f"{platform}/sg13g2_stdcell.lef"] + glob.glob(f"{sram}/RM_IHPSG13_*.lef")
    sizes, outputs, blocks = {}, defaultdict(set), set()
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", body):
                blocks.add(name)
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"DIRECTION OUTPUT", pin_body):
                    outputs[name].add(pin)
    if not sizes:
        sys.exit("check_floorplan: no LEF views found under $FLOW_HOME and $PDK_ROOT")
    return sizes, outputs, blocks


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    layout = {}
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = [int(v) / layout["dbu"] for v in die.groups()]
    layout["rows"] = [(int(x), int(y), int(n), int(step)) for x, y, n, step in
                      re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    layout["components"] = {}
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
            section(text, "COMPONENTS"), re.M):
        layout["components"][name] = (master, int(x), int(y), orientation)
    layout["pins"] = {}
    for block in section(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        special = "+ SPECIAL" in block
        layout["pins"][name] = (layers, place, special)
    layout["blockages"] = re.findall(
        r"- (LAYER \S+|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))
    layout["specialnets"] = section(text, "SPECIALNETS")
    layout["nets"] = section(text, "NETS")
    return layout


def micron(layout, value):
    return value / layout["dbu"]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(layout, sizes, name):
    master, x, y, orientation = layout["components"][name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = micron(layout, x), micron(layout, y)
    return (x, y, x + width, y + height)


def wrapper(name):
    levels = [level for level in re.split(r"[./]", name.replace("\\", "")) if level in PLANNED_FACING]
    return levels[-1] if levels else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True, help="the floorplan stage's record of areas and outline")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", action="store_true", help="scan chains are stitched")
    parser.add_argument("--tree", action="store_true", help="clock trees are built")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    outline = read_settings(args.outline)
    sizes, outputs, blocks = read_lef_views()
    layout = read_def(args.def_file)
    report = Report()

    # outline and utilization
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["die_aspect"])
    report.check(abs(width / height - aspect) < 0.01 * aspect, "outline 3:2", f"{width:.2f} x {height:.2f} um")
    recorded_die = [float(v) for v in outline["die"].split()]
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(die, recorded_die)), "die as the floorplan recorded it")
    core = tuple(float(v) for v in outline["core"].split())
    rows = layout["rows"]
    report.check(bool(rows) and all(core[0] - 1e-3 <= micron(layout, x) and micron(layout, x + n * step) <= core[2] + 1e-3
                                    and core[1] - 1e-3 <= micron(layout, y) <= core[3] for x, y, n, step in rows),
                 "rows inside the core")
    margin_x, margin_y = core[0] - die[0], core[1] - die[1]
    report.check(20.0 <= margin_x < 21.0 and 20.0 <= margin_y < 23.0, "core margin about 20 um",
                 f"{margin_x:.2f} um, {margin_y:.2f} um")
    keepout_size = float(settings["keepout_size"])
    keepout = (die[2] - keepout_size, die[3] - keepout_size, die[2], die[3])
    keepout_in_core = max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout_in_core
    macros = [name for name, entry in layout["components"].items() if entry[0] in blocks]
    macro_area = sum(sizes[layout["components"][name][0]][0] * sizes[layout["components"][name][0]][1] for name in macros)
    cell_area = float(outline["cell_area"])
    target = float(settings["target_utilization"])
    defined = (cell_area + macro_area) / core_area
    report.check(abs(defined - target) < 0.005, "utilization as defined",
                 f"({cell_area:.0f} + {macro_area:.0f}) / ({core_area:.0f}) = {100 * defined:.2f}%, target {100 * target:.0f}%")
    placed_cells = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in layout["components"].values()
                       if entry[0] not in blocks and not re.search(r"fill|decap", entry[0]))
    print(f"INFO placed utilization {100 * (placed_cells + macro_area) / core_area:.2f}% "
          f"({placed_cells:.0f} um2 of cells after scan and repair)")

    # keep-out
    inside = [name for name in layout["components"] if overlaps(component_box(layout, sizes, name), keepout)]
    report.check(not inside, "keep-out free of cells", ", ".join(inside[:5]))
    pins_inside = []
    for name, (layers, place, special) in layout["pins"].items():
        if not place or special:
            continue
        x, y = micron(layout, int(place.group(1))), micron(layout, int(place.group(2)))
        if x >= keepout[0] - 1e-3 and y >= keepout[1] - 1e-3:
            pins_inside.append(name)
    report.check(not pins_inside, "keep-out free of pins", ", ".join(pins_inside[:5]))
    blocked = {kind.split()[-1] for kind, *box in layout["blockages"]
               if all(abs(micron(layout, int(a)) - b) < 1e-3 for a, b in zip(box, keepout))}
    missing = [layer for layer in LAYER_ORDER + ["PLACEMENT"] if layer not in blocked]
    report.check(not missing, "keep-out blocked for placement and on every routing layer", " ".join(missing))
    wires_inside = []
    for text, kind in ((layout["specialnets"], "supply"), (layout["nets"], "signal")):
        for layer, width_text, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)?(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", text):
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            half = micron(layout, int(width_text or 0)) / 2
            box = (micron(layout, min(int(x1), int(x2))) - half, micron(layout, min(int(y1), int(y2))) - half,
                   micron(layout, max(int(x1), int(x2))) + half, micron(layout, max(int(y1), int(y2))) + half)
            if overlaps(box, keepout):
                wires_inside.append(f"{kind} {layer}")
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (via\S*|Via\S*)", text):
            if keepout[0] < micron(layout, int(x)) < keepout[2] and keepout[1] < micron(layout, int(y)) < keepout[3]:
                wires_inside.append(f"{kind} {via}")
    report.check(not wires_inside, "keep-out free of routing and grid", ", ".join(sorted(set(wires_inside))[:5]))

    # macros: rows, order, spacing, orientation
    by_wrapper = {wrapper(name): name for name in macros}
    planned = MACRO_PLAN["north"] + MACRO_PLAN["south"] + ["u_records", "u_unwrap"]
    report.check(sorted(by_wrapper) == sorted(planned), "eight SRAMs in their wrappers", " ".join(sorted(by_wrapper)))
    if sorted(by_wrapper) != sorted(planned):
        return finish(report)
    box = {key: component_box(layout, sizes, name) for key, name in by_wrapper.items()}
    for key, name in by_wrapper.items():
        orientation = layout["components"][name][3]
        report.check(FACING.get(orientation) == PLANNED_FACING[key], f"{key} orientation",
                     f"{orientation}, pins facing {FACING.get(orientation, 'sideways')}")
    spacing = float(settings["macro_spacing"])
    for row, edge in (("north", 3), ("south", 1)):
        names = MACRO_PLAN[row]
        flush = all(abs(box[key][edge] - core[edge]) < 1.0 for key in names)
        gaps = [box[b][0] - box[a][2] for a, b in zip(names, names[1:])]
        ordered = abs(box[names[0]][0] - core[0]) < 1.0 and all(abs(gap - spacing) < 1.0 for gap in gaps)
        report.check(flush and ordered, f"{row} row {' '.join(names)}",
                     "gaps " + " ".join(f"{gap:.2f}" for gap in gaps))
    records, unwrap = box["u_records"], box["u_unwrap"]
    middle = (core[1] + core[3]) / 2
    report.check(abs(records[2] - core[2]) < 1.0 and abs(unwrap[2] - core[2]) < 1.0
                 and abs(records[1] - unwrap[3] - spacing) < 1.0 and unwrap[3] < middle < records[1]
                 and records[3] < keepout[1], "u_records over u_unwrap at the east edge, mid-height, below the keep-out")

    # pins by interface
    def pin_place(name):
        layers, place, special = layout["pins"][name]
        return micron(layout, int(place.group(1))), micron(layout, int(place.group(2))), [l[0] for l in layers]

    def side(x, y):
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    signal_pins = [name for name, entry in layout["pins"].items() if not entry[2]]
    rules = [
        ("corr_", "west"), ("car_", "west"), ("dir_", "south"), ("dl_", "east"), ("ahb_", "east"), ("scan_", "south"),
        ("clk_core", "south"), ("rst_core_n", "south"), ("clk_fabric", "east"), ("rst_fabric_n", "east"),
    ]
    for prefix, planned_side in rules:
        names = [name for name in signal_pins if name.startswith(prefix)]
        wrong = [name for name in names if side(*pin_place(name)[:2]) != planned_side]
        report.check(names and not wrong, f"{prefix}* pins on the {planned_side} edge",
                     ", ".join(wrong[:5]) if names else "no such ports")
    east = [name for name in signal_pins if name.startswith(("dl_", "ahb_", "clk_fabric", "rst_fabric_n"))]
    report.check(all(records[3] < pin_place(name)[1] < keepout[1] for name in east),
                 "east pins between u_records and the keep-out")
    south_east = [name for name in signal_pins if name.startswith(("dir_", "scan_"))]
    report.check(all(pin_place(name)[0] > box["u_wave1"][2] for name in south_east), "dir_ and scan_ pins east of u_wave1")
    report.check(all(box["u_pow3"][2] < pin_place(name)[0] < box["u_wave1"][0] for name in ("clk_core", "rst_core_n")),
                 "core clock and reset between u_pow3 and u_wave1")
    band_bottom, band_top = box["u_pow2"][3], box["u_pow0"][1]
    lane_height = (band_top - band_bottom) / 4
    misplaced = []
    for bit in range(128):
        slot = bit // 32
        y = pin_place(f"corr_data[{bit}]")[1]
        if not band_top - (slot + 1) * lane_height <= y <= band_top - slot * lane_height:
            misplaced.append(f"corr_data[{bit}]")
    report.check(not misplaced, "correlator slots at their lanes' heights", ", ".join(misplaced[:5]))

    # layers
    top = LAYER_ORDER.index(SIGNAL_TOP)
    high_pins = [name for name in signal_pins if any(LAYER_ORDER.index(l) > top for l in pin_place(name)[2])]
    report.check(not high_pins, f"signal pins at most on {SIGNAL_TOP}", ", ".join(high_pins[:5]))
    signal_layers = settings["signal_layers"].split("-")[-1]
    report.check(LAYER_ORDER.index(signal_layers) <= top, f"flow routes signals at most on {SIGNAL_TOP}", signal_layers)
    high_wires = {layer for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", layout["nets"])
                  if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top}
    report.check(not high_wires, f"signal wires at most on {SIGNAL_TOP}", " ".join(sorted(high_wires)))
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", layout["specialnets"])) & set(LAYER_ORDER)
    report.check("TopMetal2" not in supply_layers, "nothing on TopMetal2", " ".join(sorted(supply_layers)))
    supply_pins = {l[0] for name, entry in layout["pins"].items() if entry[2] for l in entry[0]}
    report.check(supply_pins == {"TopMetal1"}, "supply pins on TopMetal1", " ".join(sorted(supply_pins)))

    # scan
    registers = {name for name, entry in layout["components"].items() if re.match(r"sg13g2_s?df", entry[0])}
    plain = [name for name in registers if not layout["components"][name][0].startswith("sg13g2_sdf")]
    report.check(not plain, "every register is a scan register", ", ".join(plain[:5]))
    if args.tree or args.chains:
        nets = connectivity(layout, outputs)
    if args.tree:
        check_tree(layout, outputs, settings, report, nets)
    if args.chains:
        check_chains(layout, outputs, registers, settings, report, nets)
    return finish(report)


def connectivity(layout, outputs):
    loads = defaultdict(list)
    driven = {}
    for block in layout["nets"].split("\n    - ")[1:]:
        name = block.split()[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]):
            if instance == "PIN":
                loads[name].append(("PIN", pin))
                continue
            master = layout["components"].get(instance, ("",))[0]
            if pin in outputs.get(master, ()):
                driven[(instance, pin)] = name
            else:
                loads[name].append((instance, pin))
    net_of_pin = {}
    for net, members in loads.items():
        for member in members:
            net_of_pin[member] = net
    driver_of_net = {net: key for key, net in driven.items()}
    return loads, driven, net_of_pin, driver_of_net


def is_tree_cell(layout, instance):
    return instance != "PIN" and re.match(r"sg13g2_(buf|inv)_", layout["components"][instance][0])


def check_tree(layout, outputs, settings, report, nets):
    loads, driven, net_of_pin, driver_of_net = nets
    pattern = settings["unit_gate_pattern"]
    gates = [name for name, entry in layout["components"].items() if "GCLK" in outputs.get(entry[0], ())]
    unit_gates = [name for name in gates if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
    report.check(bool(unit_gates), f"unit clock gates match {pattern}", f"{len(unit_gates)} of {len(gates)} clock gates")

    # each unit gate near the port of its clock: no farther than the nearest row by more than the reach
    pins = {name: layout["pins"][name][1] for name in layout["pins"] if layout["pins"][name][1]}
    far = []
    for gate in unit_gates:
        net = net_of_pin.get((gate, "CLK"))
        port = None
        for _ in range(8):
            if net is None:
                break
            port = next((pin for instance, pin in loads[net] if instance == "PIN"), None)
            if port:
                break
            driver = driver_of_net.get(net)
            if driver is None or not is_tree_cell(layout, driver[0]):
                break
            net = net_of_pin.get((driver[0], "A"))
        if port not in pins:
            far.append(f"{gate} (no clock port)")
            continue
        port_x, port_y = micron(layout, int(pins[port].group(1))), micron(layout, int(pins[port].group(2)))
        nearest = min(max(micron(layout, x) - port_x, 0.0, port_x - micron(layout, x + n * step)) + abs(micron(layout, y) - port_y)
                      for x, y, n, step in layout["rows"])
        _, x, y, _ = layout["components"][gate]
        distance = abs(micron(layout, x) - port_x) + abs(micron(layout, y) - port_y)
        if distance > nearest + CLUSTER_REACH:
            far.append(f"{gate} {distance:.0f} um from {port}, nearest row {nearest:.0f} um")
    report.check(unit_gates and not far, f"unit gates within {CLUSTER_REACH:.0f} um of the nearest rows to their clock port",
                 "; ".join(far[:3]))

    # a subtree below every gate: a unit gate drives tree cells only, and no gate more than a leaf's fanout
    limit = int(settings["cts_cluster_size"])
    bare = []
    for gate in gates:
        net = driven.get((gate, "GCLK"))
        sinks = loads.get(net, [])
        direct = [instance for instance, pin in sinks if not is_tree_cell(layout, instance)]
        if not sinks or len(sinks) > limit or (gate in unit_gates and direct):
            bare.append(f"{gate} ({len(sinks)} loads, {len(direct)} not tree cells)")
    report.check(gates and not bare, "a subtree below every clock gate", "; ".join(bare[:3]))


def check_chains(layout, outputs, registers, settings, report, nets):
    loads, driven, net_of_pin, driver_of_net = nets

    def domain(register):
        net = net_of_pin.get((register, "CLK"))
        for _ in range(256):
            if net is None:
                return None
            if ("PIN", "clk_core") in loads[net] or net == "clk_core":
                return "clk_core"
            if ("PIN", "clk_fabric") in loads[net] or net == "clk_fabric":
                return "clk_fabric"
            driver = driver_of_net.get(net)
            if driver is None:
                return None
            instance = driver[0]
            net = net_of_pin.get((instance, "CLK")) or net_of_pin.get((instance, "A"))
        return None

    def is_repeater(instance):
        return instance != "PIN" and re.match(r"sg13g2_(buf|inv|dlygate)", layout["components"][instance][0])

    # the next scan input or scan output behind a net, through repeaters that repair put in
    def next_stops(net, index):
        stops, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if pin == "SCD" or (instance, pin) == ("PIN", f"scan_out[{index}]"):
                    stops.append((instance, pin))
                elif is_repeater(instance):
                    output = next(iter(outputs[layout["components"][instance][0]]))
                    if (instance, output) in driven:
                        queue.append(driven[(instance, output)])
        return stops

    chains = {}
    seen = set()
    for index in range(int(settings["core_chains"]) + int(settings["fabric_chains"])):
        net = f"scan_in[{index}]"
        members = []
        while True:
            stops = next_stops(net, index)
            if stops == [("PIN", f"scan_out[{index}]")]:
                break
            if len(stops) != 1 or stops[0][1] != "SCD" or stops[0][0] in seen or len(members) > len(registers):
                members = None
                break
            members.append(stops[0][0])
            seen.add(stops[0][0])
            net = driven.get((stops[0][0], "Q"))
        chains[index] = members
    broken = [index for index, members in chains.items() if not members]
    report.check(not broken, f"{len(chains)} chains from scan_in[i] to scan_out[i]",
                 "broken: " + " ".join(str(index) for index in broken))
    if broken:
        return
    missed = registers - seen
    report.check(not missed, "every register on a chain", f"{len(missed)} left out")

    # consecutive registers share a clock-tree leaf: each leaf is one run of a chain, except that a
    # register may be moved to the end of its chain, away from a synchronizer's first stage
    scattered = []
    for index, members in chains.items():
        leaves = [net_of_pin.get((register, "CLK")) for register in members]
        runs = 1 + sum(a != b for a, b in zip(leaves, leaves[1:]))
        excess = runs - len(set(leaves))
        moved_end = len(leaves) > 1 and leaves[-1] != leaves[-2] and leaves[-1] in leaves[:-1]
        if excess > 1 or (excess == 1 and not moved_end):
            scattered.append(f"chain {index}: {runs} runs on {len(set(leaves))} leaves")
    report.check(not scattered, "chains visit each clock-tree leaf in one run", "; ".join(scattered[:3]))

    core_chains = int(settings["core_chains"])
    for name, indexes in (("clk_core", range(core_chains)), ("clk_fabric", range(core_chains, len(chains)))):
        lengths = [len(chains[index]) for index in indexes]
        mixed = [index for index in indexes if {domain(r) for r in chains[index]} != {name}]
        report.check(not mixed, f"{name} chains stay in {name}", " ".join(str(index) for index in mixed))
        report.check(max(lengths) - min(lengths) <= 1, f"{name} chains balanced",
                     " ".join(str(length) for length in lengths))


def finish(report):
    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
