#!/usr/bin/env python3
"""Summarize the worst paths of an OpenSTA report written with -format full_clock_expanded and
-fields {input_pins ...}: start, end, slack, clock latencies and where the data path spends its time."""

import argparse
import re
import sys

CLOCK_EDGE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)")


class ReportError(Exception):
    pass


def parse_line(line):
    tokens = line.split()
    for index, token in enumerate(tokens):
        if token in ("^", "v") and index >= 2 and index + 1 < len(tokens):
            try:
                delay = float(tokens[index - 2])
                time = float(tokens[index - 1])
            except ValueError:
                return None
            pin = tokens[index + 1]
            cell = tokens[index + 2].strip("()") if index + 2 < len(tokens) else ""
            return {"delay": delay, "time": time, "pin": pin, "cell": cell}
    return None


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        kind = re.search(r"^Path Type: (max|min)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (group and kind and slack):
            raise ReportError(f"path {start} -> {end} lacks its group, type or slack")
        arrival_at = block.find("data arrival time")
        if arrival_at < 0:
            raise ReportError(f"path {start} -> {end} has no data arrival time")
        launch_part = block[:arrival_at]
        capture_part = block[arrival_at:]
        edges = [CLOCK_EDGE.match(line) for line in launch_part.splitlines()]
        edges = [match for match in edges if match]
        capture_edges = [CLOCK_EDGE.match(line) for line in capture_part.splitlines()]
        capture_edges = [match for match in capture_edges if match]
        launch_time = float(edges[0].group(2)) if edges else 0.0
        capture_time = float(capture_edges[0].group(2)) if capture_edges else None

        points = [point for point in map(parse_line, launch_part.splitlines()) if point]
        start_instance = instance(start)
        begin = None
        for index, point in enumerate(points):
            if instance(point["pin"]) == start_instance or point["pin"] == start:
                begin = index
                break
        if begin is None:
            raise ReportError(f"path {start} -> {end}: start point not found in its points")
        launch_latency = points[begin]["time"] - launch_time
        data = points[begin + 1:]
        cells = wire = 0.0
        count = 0
        previous = points[begin]
        start_delay = None
        for point in data:
            if instance(point["pin"]) == instance(previous["pin"]):
                cells += point["delay"]
                count += 1
                if start_delay is None:
                    start_delay = point["delay"]
            else:
                wire += point["delay"]
            previous = point
        capture_points = [point for point in map(parse_line, capture_part.splitlines()) if point]
        end_instance = instance(end)
        capture_latency = None
        for point in capture_points:
            if instance(point["pin"]) == end_instance:
                capture_latency = point["time"] - capture_time
        paths.append({
            "start": start, "end": end, "group": group.group(1).strip(), "type": kind.group(1),
            "slack": float(slack.group(1)), "launch_latency": launch_latency, "capture_latency": capture_latency,
            "start_cell": points[begin]["cell"], "start_delay": start_delay or 0.0, "cells": count,
            "cell_delay": cells, "wire_delay": wire,
        })
    if not paths:
        raise ReportError("no path in the report")
    return paths


def limit(path):
    if path["start_cell"].startswith("RM_IHPSG13"):
        return f"SRAM clock to data {path['start_delay']:.2f} ns"
    data = path["cell_delay"] + path["wire_delay"]
    skew = None if path["capture_latency"] is None else path["capture_latency"] - path["launch_latency"]
    if path["type"] == "max":
        if data > 0 and path["wire_delay"] > 0.35 * data:
            return f"wire {path['wire_delay']:.2f} of {data:.2f} ns"
        if skew is not None and skew < -0.3:
            return f"capture clock {-skew:.2f} ns early"
        return f"logic depth, {path['cells']} cells"
    if skew is not None and skew > 0.1:
        return f"capture clock {skew:.2f} ns late"
    return f"short path, {path['cells']} cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=3)
    arguments = parser.parse_args()
    try:
        paths = parse_paths(open(arguments.report).read())
    except (OSError, ReportError) as error:
        print(f"path summary: {error}", file=sys.stderr)
        return 1
    paths.sort(key=lambda path: path["slack"])
    seen = set()
    shown = 0
    for path in paths:
        if path["end"] in seen:
            continue
        seen.add(path["end"])
        capture = "-" if path["capture_latency"] is None else f"{path['capture_latency']:.3f}"
        print(f"{path['slack']:.3f} | {path['start']} | {path['end']} | {path['group']} | launch {path['launch_latency']:.3f} "
              f"capture {capture} | cells {path['cells']} {path['cell_delay']:.3f} wire {path['wire_delay']:.3f} | "
              f"{limit(path)}")
        shown += 1
        if shown == arguments.count:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
