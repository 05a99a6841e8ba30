#!/usr/bin/env python3
"""Hold the flow's timing and power of the filled layout to the specification's targets and the sign-off goals."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

MODES = ["func", "shift"]


class Report:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending

    def check(self, ok, key, what, detail=""):
        listed = not ok and any(fnmatch.fnmatchcase(key, pattern) for pattern in self.pending)
        if listed:
            detail += f", listed in pending as {key}"
        print(f"{'PASS' if ok or listed else 'FAIL'} {what}" + (f": {detail}" if detail else ""))
        if not ok and not listed:
            self.failures += 1


def read_pending(path):
    keys = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def goal(path, figure):
    """The bound of a goal on one figure, from a configuration and the files it includes."""
    with open(path, "rb") as source:
        config = tomllib.load(source)
    for entry in config.get("goal", []):
        if entry.get("figure") == figure:
            return entry
    for included in config.get("include", []):
        try:
            return goal(included, figure)
        except SystemExit:
            continue
    sys.exit(f"fill timing: {path} has no goal on {figure}")


def read(path):
    if not os.path.exists(path):
        sys.exit(f"fill timing: {path} is missing")
    return open(path).read()


def value(text, pattern, path):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"fill timing: no line '{pattern}' in {path}")
    return match.groups()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the release's sign-off configuration, for its hold goal")
    parser.add_argument("--windows", nargs="+", required=True, help="WINDOW=CONFIG, each with a goal on power_mw")
    parser.add_argument("--reports", required=True, help="folder with final/, final-mixed/ and power/")
    parser.add_argument("--timing", required=True, help="folder with the flow's timing_MODE.txt")
    parser.add_argument("--pending", help="the list of open items; a listed miss passes and is shown")
    args = parser.parse_args()
    report = Report(read_pending(args.pending) if args.pending else [])
    hold_goal = goal(args.config, "hold_slack_ns")["min"]

    # both corners of both modes on the parasitics with grounded fill, in the flow's two-corner session
    for mode in MODES:
        path = os.path.join(args.timing, f"timing_{mode}.txt")
        text = read(path)
        for corner in ["slow", "fast"]:
            for check in ["setup", "hold"]:
                (slack,) = value(text, rf"^\S+ {corner} {check} (-?[0-9.]+) ", path)
                bound = hold_goal if (check, corner) == ("hold", "fast") else 0.0
                report.check(float(slack) >= bound, f"fill-timing/{mode}/{corner}/{check}", f"{mode} {corner} {check} with fill",
                             f"{float(slack):+.3f} ns, at least {bound:+.3f}")

    # one corner a session: worst paths and the electrical limits, then hold on the mixed parasitics
    for mode in MODES:
        for corner in ["slow", "fast"]:
            path = os.path.join(args.reports, "final", f"{mode}_{corner}.txt")
            text = read(path)
            check = "setup" if corner == "slow" else "hold"
            (slack,) = value(text, rf"^worst_{check}\s+(-?[0-9.]+)", path)
            bound = hold_goal if check == "hold" else 0.0
            report.check(float(slack) >= bound, f"fill-timing/{mode}/{corner}/{check}", f"{mode} {corner} worst {check} with fill, one corner",
                         f"{float(slack):+.3f} ns")
            counts = value(text, r"^electrical slew (\d+) capacitance (\d+) fanout (\d+)$", path)
            report.check(counts == ("0", "0", "0"), f"fill-timing/{mode}/{corner}/electrical",
                         f"{mode} {corner} slew, capacitance and fanout with fill",
                         f"violations {' '.join(counts)}")
        path = os.path.join(args.reports, "final-mixed", f"{mode}_fast.txt")
        text = read(path)
        (slack,) = value(text, r"^worst_hold\s+(-?[0-9.]+)", path)
        report.check(float(slack) >= hold_goal, f"fill-timing/{mode}/mixed/hold", f"{mode} fast hold, clock nets with fill and data nets without",
                     f"{float(slack):+.3f} ns, at least {hold_goal:+.3f}")

    # power of each window with fill, and the same session on the sign-off's parasitics for comparison
    for entry in args.windows:
        window, config = entry.split("=", 1)
        bound = goal(config, "power_mw")["max"]
        figures = {}
        for parasitics in ["fill", "signoff"]:
            path = os.path.join(args.reports, "power", f"{window}_{parasitics}.txt")
            (power,) = value(read(path), r"^power_mw (-?[0-9.]+) ", path)
            figures[parasitics] = float(power)
        report.check(figures["fill"] <= bound, f"fill-timing/power/{window}", f"{window} window power with fill",
                     f"{figures['fill']:.3f} mW ({figures['signoff']:.3f} mW without fill), at most {bound}")

    print(f"\nFILL TIMING {'PASS' if report.failures == 0 else 'FAIL'}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
