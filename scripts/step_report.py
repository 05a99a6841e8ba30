#!/usr/bin/env python3
"""Table of a run's steps from the step table and the memory samples, as reStructuredText."""

import argparse
import csv
import sys

STEP_COLUMNS = ["event", "step", "start", "end", "wall_s", "status", "peak_kb", "log"]
MEMORY_COLUMNS = ["time", "used_kb"]
KB_PER_GIB = 1024 * 1024


class Unreadable(Exception):
    pass


def rows(path, columns):
    try:
        with open(path, newline="") as stream:
            lines = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0] != columns:
        raise Unreadable(f"{path}: the first line must be the header {' '.join(columns)}")
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(columns):
            raise Unreadable(f"{path}, line {number}: {len(fields)} fields, {len(columns)} expected")
        yield number, dict(zip(columns, fields))


def whole(path, number, text, what):
    try:
        return int(text)
    except ValueError:
        raise Unreadable(f"{path}, line {number}: {what} is {text!r}, not a whole number")


def read_steps(path):
    started, steps = {}, []
    for number, row in rows(path, STEP_COLUMNS):
        start = whole(path, number, row["start"], "the start")
        key = row["step"], start
        if row["event"] == "start":
            if key in started:
                raise Unreadable(f"{path}, line {number}: {row['step']} starts twice at {start}")
            started[key] = number
        elif row["event"] == "end":
            if started.pop(key, None) is None:
                raise Unreadable(f"{path}, line {number}: {row['step']} ends with no start line")
            end = whole(path, number, row["end"], "the end")
            if end < start or whole(path, number, row["wall_s"], "the wall time") != end - start:
                raise Unreadable(f"{path}, line {number}: {row['step']} has start {start}, end {end} "
                                 f"and wall time {row['wall_s']}, which do not agree")
            steps.append({"name": row["step"], "start": start, "end": end,
                          "status": whole(path, number, row["status"], "the status"),
                          "peak_kb": whole(path, number, row["peak_kb"], "the peak memory"), "log": row["log"]})
        else:
            raise Unreadable(f"{path}, line {number}: event {row['event']!r}, not start or end")
    if started:
        names = ", ".join(f"{name} (line {number})" for (name, _), number in sorted(started.items(), key=lambda item: item[1]))
        raise Unreadable(f"{path}: no end line for {names}, so the run was cut short or is still going")
    if not steps:
        raise Unreadable(f"{path}: no step has ended")
    return sorted(steps, key=lambda step: (step["start"], step["name"]))


def read_memory(path, interval):
    samples = sorted((whole(path, number, row["time"], "the time"), whole(path, number, row["used_kb"], "the used memory"))
                     for number, row in rows(path, MEMORY_COLUMNS))
    if not samples:
        raise Unreadable(f"{path}: no sample")
    for (time, _), (later, _) in zip(samples, samples[1:]):
        if later - time > 3 * interval:
            raise Unreadable(f"{path}: no sample from {time} to {later}, against one every {interval} s")
    return samples


def machine_peak(step, samples):
    inside = [used for time, used in samples if step["start"] <= time <= step["end"]]
    if inside:
        return max(inside)
    # a step shorter than the interval can fall between two samples; both are taken
    before = [used for time, used in samples if time < step["start"]]
    after = [used for time, used in samples if time > step["end"]]
    if not before or not after:
        raise Unreadable(f"the memory samples do not cover step {step['name']} ({step['start']} to {step['end']})")
    return max(before[-1], after[0])


def gib(kb):
    return f"{kb / KB_PER_GIB:.2f}"


def table(steps, samples):
    origin = min(step["start"] for step in steps)
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ["Step", "Start (min)", "Wall (min)", "Status", "Own peak (GiB)", "Machine peak (GiB)", "Overlapped by"]
    body = []
    for step in steps:
        beside = [other["name"] for other in steps
                  if other is not step and other["start"] < step["end"] and step["start"] < other["end"]]
        body.append([step["name"], f"{(step['start'] - origin) / 60:.1f}", f"{(step['end'] - step['start']) / 60:.1f}",
                     str(step["status"]), gib(step["peak_kb"]), gib(machine_peak(step, samples)),
                     ", ".join(beside)])
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    end = max(step["end"] for step in steps)
    peak_time, peak = max(samples, key=lambda sample: (sample[1], -sample[0]))
    failed = [step["name"] for step in steps if step["status"] != 0]
    lines += ["", f"{len(steps)} steps ran in {(end - origin) / 60:.1f} minutes of wall time, "
                  f"{len(failed)} of them with a non-zero status{': ' + ', '.join(failed) if failed else ''}. "
                  f"The machine's peak was {gib(peak)} GiB in use, {(peak_time - origin) / 60:.1f} minutes in."]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("steps", nargs="?", default="build/steps/steps.tsv")
    parser.add_argument("memory", nargs="?", default="build/steps/memory.tsv")
    parser.add_argument("--interval", type=int, default=5, help="seconds between memory samples")
    args = parser.parse_args()
    try:
        print(table(read_steps(args.steps), read_memory(args.memory, args.interval)))
    except Unreadable as error:
        sys.exit(f"STEP REPORT FAIL: {error}")


if __name__ == "__main__":
    main()
