#!/usr/bin/env python3
"""Sort the setup endpoints of an OpenSTA report (written by flow/grade_paths.tcl with -format
full_clock_expanded and -fields {input_pins fanout}) into classes: start and end unit, whether the start is an SRAM
or a register, the logic depth, the data path's wire delay, and whether a unit clock gate lies on the launch or
capture clock. Prints one row per class with its count and worst slack, and the worst path of each class."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


class ReportError(Exception):
    pass


def unit(name):
    name = name.replace("\\", "")
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "(top)"


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((l for l in lines if l.startswith("Endpoint: ")), None)
        slack_line = next((l for l in lines if l.strip().endswith("(VIOLATED)") or l.strip().endswith("(MET)")), None)
        if end_line is None or slack_line is None:
            raise ReportError(f"path from {start}: no endpoint or slack line")
        end = end_line.split()[1]
        slack = float(slack_line.split()[0])
        # data path: from the launch register's clock pin to the data arrival line
        points = []
        section = []
        for line in lines:
            if "data arrival time" in line:
                points = section
                break
            m = POINT.match(line)
            if m:
                section.append((float(m.group(2)), m.group(5), m.group(6), m.group(4)))
        if not points:
            raise ReportError(f"path from {start}: no data arrival line")
        launch_clock = [p for p in points]
        # the launch clock path ends at the start's clock pin; the data path follows
        start_inst = start.replace("\\", "")
        index = next((i for i, p in enumerate(points)
                      if p[1].replace("\\", "").startswith(start_inst + "/") or p[1].replace("\\", "") == start_inst), None)
        if index is None:
            raise ReportError(f"path from {start}: start pin not in the path")
        clock_part = points[:index + 1]
        data_part = points[index + 1:]
        first_output = data_part[0] if data_part else None
        clock_to_output = first_output[0] if first_output else 0.0
        start_cell = first_output[2] if first_output else ""
        cells = [p for p in data_part[1:] if not p[1].endswith(("/A", "/B", "/C", "/D")) and "/" in p[1]]
        outputs = [p for p in data_part[1:] if re.search(r"/(Y|X|Q|Q_N|SUM|COUT|Z)$", p[1])]
        inputs = [p for p in data_part[1:] if not re.search(r"/(Y|X|Q|Q_N|SUM|COUT|Z)$", p[1])]
        wire = sum(p[0] for p in inputs)
        cell_delay = sum(p[0] for p in outputs)
        buffers = sum(1 for p in outputs if re.search(r"sg13g2_(buf|inv)_", p[2]))
        gated_launch = any("slgcp" in p[2] for p in clock_part)
        capture = block.split("data arrival time", 1)[1]
        gated_capture = "slgcp" in capture.split("data required time", 1)[0]
        sram = start_cell.startswith("RM_IHPSG13")
        paths.append({
            "start": start, "end": end, "slack": slack, "start_unit": unit(start), "end_unit": unit(end),
            "sram": sram, "depth": len(outputs), "buffers": buffers, "wire": wire, "cells": cell_delay,
            "clock_to_output": clock_to_output, "start_cell": start_cell,
            "gates": ("L" if gated_launch else "-") + ("C" if gated_capture else "-"),
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--tsv", help="write every endpoint's row here")
    args = parser.parse_args()
    text = open(args.report).read()
    try:
        paths = parse(text)
    except ReportError as error:
        print(f"GRADE CLASSES ERROR: {error}")
        return 2
    if text.count("Startpoint: ") != len(paths):
        print("GRADE CLASSES ERROR: not every path was read")
        return 2
    if args.tsv:
        with open(args.tsv, "w") as out:
            keys = list(paths[0].keys()) if paths else []
            out.write("\t".join(keys) + "\n")
            for p in paths:
                out.write("\t".join(str(p[k]) for k in keys) + "\n")
    classes = collections.defaultdict(list)
    for p in paths:
        kind = "sram" if p["sram"] else "register"
        classes[(p["start_unit"], kind, p["end_unit"])].append(p)
    print(f"{len(paths)} endpoints, worst {min((p['slack'] for p in paths), default=0):.3f} ns, "
          f"total {sum(p['slack'] for p in paths):.3f} ns")
    print("start unit\tstart\tend unit\tendpoints\tworst_ns\tdepth\tbuffers\tclock_to_q_ns\twire_ns\tgates\tworst path")
    for key, rows in sorted(classes.items(), key=lambda kv: min(r["slack"] for r in kv[1])):
        w = min(rows, key=lambda r: r["slack"])
        print(f"{key[0]}\t{key[1]}\t{key[2]}\t{len(rows)}\t{w['slack']:.3f}\t{w['depth']}\t{w['buffers']}\t"
              f"{w['clock_to_output']:.3f}\t{w['wire']:.3f}\t{w['gates']}\t{w['start']} -> {w['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
