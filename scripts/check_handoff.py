#!/usr/bin/env python3
"""Time the routed block with each hand-off SDC in fresh timer sessions and hold the result to the flow's."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

MODES = {"func": "timing.txt", "func_130": "timing_130.txt", "shift": "timing_shift.txt"}
CORNERS = ["slow", "fast"]
CHECKS = ["setup", "hold"]
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency", "set_clock_uncertainty",
    "set_clock_transition", "set_propagated_clock", "set_timing_derate", "set_case_analysis", "set_driving_cell",
    "set_input_transition", "set_load", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_units",
}
# the flow reports slack in ns to three places, so one unit of the last place is 1 ps
TOLERANCE_NS = 0.001


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {what}" + (f": {detail}" if detail else ""))
        if not ok:
            self.failures += 1


def without_braces(text):
    depth, kept = 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


def statements(path):
    """(first line number, statement) with continuation lines joined."""
    start, pieces = None, []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if start is None:
            start = number
        if line.endswith("\\"):
            pieces.append(line[:-1])
            continue
        pieces.append(line)
        yield start, " ".join(pieces).strip()
        start, pieces = None, []


def plain_sdc_faults(path):
    """Statements that are not plain SDC: Tcl variables, expansions, sources, procs or other Tcl."""
    faults = []
    for number, statement in statements(path):
        if not statement or statement.startswith("#"):
            continue
        command = statement.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"line {number}: {command} is no SDC command")
        if "{*}" in statement or "$" in without_braces(statement):
            faults.append(f"line {number}: a Tcl expansion or variable")
        if statement.count("{") != statement.count("}") or statement.count("[") != statement.count("]"):
            faults.append(f"line {number}: unbalanced braces or brackets")
    return faults


def flow_slack(path):
    slack = {}
    if not os.path.exists(path):
        return slack
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and fields[1] in CORNERS and fields[2] in CHECKS:
            slack[fields[1], fields[2]] = float(fields[3])
    return slack


def start(args, mode, corner):
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    environment = dict(os.environ, HANDOFF_CORNER=corner, HANDOFF_NETLIST=args.netlist, HANDOFF_SPEF=args.spef,
                       HANDOFF_SDC=os.path.join(args.sdc_dir, f"cpt_{mode}.sdc"))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")
    output = open(log, "w")
    process = subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit", script],
                               stdout=output, stderr=subprocess.STDOUT, env=environment)
    return process, output, log


def finish(session, corner):
    process, output, log = session
    status = process.wait()
    output.close()
    text = open(log).read()
    messages = [line for line in text.splitlines() if re.match(r"\s*(warning|error)\b", line, re.I)]
    slack = {}
    for check, value in re.findall(rf"^handoff {corner} (\w+) (-?[0-9.]+)$", text, re.M):
        slack[check] = float(value)
    return status, messages, slack, log


def read_pending(path):
    keys = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off SDC files cpt_MODE.sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--flow", required=True, help="the route stage's reports")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", help="the list of open items; a listed difference passes and is shown")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = Report()
    pending = read_pending(args.pending) if args.pending else []

    # one single-threaded session for each mode and corner, all at once
    sessions = {}
    for mode in MODES:
        sdc = os.path.join(args.sdc_dir, f"cpt_{mode}.sdc")
        if not os.path.exists(sdc):
            report.check(False, f"{mode}: hand-off SDC", f"{sdc} is missing")
            continue
        for corner in CORNERS:
            sessions[mode, corner] = start(args, mode, corner)

    rows = []
    for mode, flow_file in MODES.items():
        if (mode, CORNERS[0]) not in sessions:
            continue
        faults = plain_sdc_faults(os.path.join(args.sdc_dir, f"cpt_{mode}.sdc"))
        report.check(not faults, f"{mode}: plain SDC", "; ".join(faults[:5]))
        flow = flow_slack(os.path.join(args.flow, flow_file))
        for corner in CORNERS:
            status, messages, slack, log = finish(sessions[mode, corner], corner)
            report.check(status == 0 and not messages, f"{mode} {corner}: timer session without warnings or errors",
                         f"exit {status}, {len(messages)} messages, first: {messages[0].strip()}" if messages
                         else (f"exit {status}, see {log}" if status else ""))
            for check in CHECKS:
                ours, theirs = slack.get(check), flow.get((corner, check))
                if ours is None or theirs is None:
                    report.check(False, f"{mode} {corner} {check}: slack",
                                 "no figure from the session" if ours is None else "no figure from the flow")
                    continue
                difference = round(ours, 3) - theirs
                rows.append((mode, corner, check, ours, theirs, difference))
                key = f"handoff-slack/{mode}/{corner}/{check}"
                listed = any(fnmatch.fnmatchcase(key, pattern) for pattern in pending)
                close = abs(difference) <= TOLERANCE_NS + 1e-9
                detail = f"{ours:.4f} ns against {theirs:.3f} ns"
                if not close and listed:
                    detail += f", listed in pending as {key}"
                report.check(close or listed, f"{mode} {corner} {check}: slack as the flow's", detail)

    print(f"\n{'mode':6} {'corner':6} {'check':6} {'hand-off':>9} {'flow':>7} {'diff ps':>8}")
    for mode, corner, check, ours, theirs, difference in rows:
        print(f"{mode:6} {corner:6} {check:6} {ours:9.4f} {theirs:7.3f} {difference * 1000:8.1f}")
    print(f"\nHANDOFF {'PASS' if report.failures == 0 else 'FAIL'}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
