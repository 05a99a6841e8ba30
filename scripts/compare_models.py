#!/usr/bin/env python3
"""Port timing of the Liberty models against flat timing of the routed block, as one reStructuredText table."""

import argparse
import os
import re
import subprocess
import sys

CORNERS = ["slow", "fast"]
# (ports as the session names them, quantity, mode of the flat figure)
ROWS = [
    ("corr_valid", "setup", "func"), ("corr_valid", "hold", "func"),
    ("corr_data[0]", "setup", "func"), ("corr_data[0]", "hold", "func"),
    ("corr_data[*]", "setup", "func"), ("corr_data[*]", "hold", "func"),
    ("corr_ready", "late", "func"), ("corr_ready", "early", "func"),
    ("car_ready", "setup", "func"), ("car_ready", "hold", "func"),
    ("car_valid", "late", "func"), ("car_valid", "early", "func"),
    ("car_data[*]", "late", "func"), ("car_data[*]", "early", "func"),
    ("dir_valid", "setup", "func"), ("dir_valid", "hold", "func"),
    ("dir_data[*]", "setup", "func"), ("dir_data[*]", "hold", "func"),
    ("dir_ready", "late", "func"), ("dir_ready", "early", "func"),
    ("dl_ready", "setup", "func"), ("dl_ready", "hold", "func"),
    ("dl_valid", "late", "func"), ("dl_valid", "early", "func"),
    ("dl_data[*]", "late", "func"), ("dl_data[*]", "early", "func"),
    ("ahb_hsel", "setup", "func"), ("ahb_hsel", "hold", "func"),
    ("ahb_hwdata[*]", "setup", "func"), ("ahb_hwdata[*]", "hold", "func"),
    ("ahb_hreadyout", "late", "func"), ("ahb_hreadyout", "early", "func"),
    ("ahb_hrdata[*]", "late", "func"), ("ahb_hrdata[*]", "early", "func"),
    ("scan_in[0]", "setup", "shift"), ("scan_in[0]", "hold", "shift"),
    ("scan_out[0]", "late", "shift"), ("scan_out[0]", "early", "shift"),
]
NAMES = {"setup": "setup", "hold": "hold", "late": "clock to output, latest", "early": "clock to output, earliest"}


def run_sessions(args):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_timing.tcl")
    jobs = []
    for corner in CORNERS:
        jobs += [(corner, "flat", "func"), (corner, "flat", "shift"), (corner, "model", "func")]
    results, running = {}, []
    for corner, view, mode in jobs:
        out = os.path.join(args.out, f"{corner}_{view}_{mode}.txt")
        environment = dict(os.environ, MODEL_CORNER=corner, MODEL_VIEW=view, MODEL_MODE=mode, MODEL_OUT=out,
                           MODEL_NETLIST=args.netlist, MODEL_SPEF=args.spef,
                           MODEL_LIBRARY=os.path.join(args.views, f"cpt_{corner}.lib"))
        log = open(out.replace(".txt", ".log"), "w")
        running.append((subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit", script],
                                         stdout=log, stderr=subprocess.STDOUT, env=environment), log, out))
        if len(running) == 4:
            finish(running.pop(0), results)
    while running:
        finish(running.pop(0), results)
    return results


def finish(job, results):
    process, log, out = job
    if process.wait() != 0 or not os.path.exists(out):
        sys.exit(f"compare_models: the session for {out} failed, see {log.name}")
    log.close()
    messages = [line for line in open(log.name) if re.match(r"\s*(warning|error)\b", line, re.I)]
    if messages:
        sys.exit(f"compare_models: {messages[0].strip()} in {log.name}")
    for line in open(out):
        corner, mode, view, derate, group, quantity, value = tcl_list(line)
        results[corner, mode, view, derate, group, quantity] = value


def tcl_list(line):
    fields, depth, current = [], 0, []
    for char in line.rstrip("\n"):
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                continue
        if char == " " and depth == 0:
            fields.append("".join(current))
            current = []
        else:
            current.append(char)
    fields.append("".join(current))
    return fields


def tree_paths(library):
    """min and max clock tree path of each clock pin at an ideal clock edge, rising."""
    text = open(library).read()
    found = {}
    for pin in ["clk_core", "clk_fabric"]:
        body = re.search(rf'pin\("{pin}"\)\s*\{{(.*?)\n    \}}', text, re.S).group(1)
        for kind in ["min", "max"]:
            timing = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\((\w+)\) \{{\s*values\(\"([^\"]*)",
                               body, re.S)
            template = re.search(rf"lu_table_template\({timing.group(1)}\) \{{.*?index_1\(\"([^\"]*)", text, re.S)
            if float(template.group(1).split(",")[0]) != 0.0:
                sys.exit(f"compare_models: the clock tree path of {pin} starts at a slew above 0")
            found[pin, kind] = float(timing.group(2).split(",")[0])
    return found


def cell(value):
    return "" if value in (None, "") else f"{float(value):.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of cpt_slow.lib and cpt_fast.lib")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    results = run_sessions(args)

    header = ["Port", "Figure (ns)"] + [f"{corner.capitalize()}, {kind}" for corner in CORNERS
                                         for kind in ["model", "flat", "flat with OCV"]]
    lines = []
    for group, quantity, mode in ROWS:
        row = [f"``{group}``" + (" (shift)" if mode == "shift" else ""), NAMES[quantity]]
        for corner in CORNERS:
            row.append(cell(results.get((corner, "func", "model", "none", group, quantity))))
            row.append(cell(results.get((corner, mode, "flat", "none", group, quantity))))
            row.append(cell(results.get((corner, mode, "flat", "ocv", group, quantity))))
        lines.append(row)
    for clock in ["clk_core", "clk_fabric"]:
        for kind in ["min", "max"]:
            row = [f"``{clock}``", f"insertion delay, {'least' if kind == 'min' else 'most'}"]
            for corner in CORNERS:
                row.append(cell(tree_paths(os.path.join(args.views, f"cpt_{corner}.lib"))[clock, kind]))
                for derate in ["none", "ocv"]:
                    row.append(cell(results.get((corner, "func", "flat", derate, clock, "least" if kind == "min" else "most"))))
            lines.append(row)

    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + lines:
        print("   * - " + row[0])
        for value in row[1:]:
            print("     - " + value if value else "     -")


if __name__ == "__main__":
    main()
