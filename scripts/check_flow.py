#!/usr/bin/env python3
"""Hold the reports of a routed run to the flow's gates: constraints, macros, supplies, wiring, router
violations and slack. Negative slack passes only where signoff/pending lists its key."""

import argparse
import fnmatch
import os
import re
import sys

DESIGN = "cpt"
MODES = {"func": "", "shift": "_shift"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {what}" + (f": {detail}" if detail else ""))
        if not ok:
            self.failures += 1


def lines(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise Unreadable(f"{name} is missing")
    return [line.rstrip("\n") for line in open(path)]


def counts(folder, name, keys):
    values = {}
    for line in lines(folder, name):
        fields = line.split()
        if len(fields) == 2 and fields[0] in keys:
            if not re.fullmatch(r"\d+", fields[1]):
                raise Unreadable(f"{name}: {fields[0]} is '{fields[1]}', not a count")
            values[fields[0]] = int(fields[1])
    missing = [key for key in keys if key not in values]
    if missing:
        raise Unreadable(f"{name} has no {', '.join(missing)}")
    return values


def read_constraints(folder, name):
    text = lines(folder, name)
    warnings = [line for line in text if re.search(r"\[(WARNING|ERROR)|^(Warning|Error)", line)]
    count = counts(folder, name, ["constraint_warnings"])["constraint_warnings"]
    if count != len(warnings):
        raise Unreadable(f"{name} counts {count} warnings and lists {len(warnings)}")
    return warnings


def read_check_setup(folder, name):
    """The endpoints that the timer finds unconstrained, the register pins that it finds unclocked, and
    every other warning of check_setup."""
    endpoints, unclocked, others = set(), set(), []
    listing = None
    for line in lines(folder, name):
        if not line.strip() or line.startswith("[INFO "):
            continue
        if re.match(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", line):
            listing = endpoints
            continue
        if re.match(r"Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.", line):
            listing = unclocked
            continue
        if line.startswith("Warning:"):
            listing = None
            others.append(line)
        elif line.startswith("  ") and listing is not None:
            listing.add(line.strip())
        elif line.startswith("  "):
            others.append(line)
        elif not line.startswith("wrote "):
            raise Unreadable(f"{name}: unexpected line '{line}'")
    return endpoints, unclocked, others


def read_timing(folder, name):
    rows = []
    text = lines(folder, name)
    if not text or text[0].split() != ["stage", "corner", "check", "wns_ns", "tns_ns"]:
        raise Unreadable(f"{name} has no header line")
    for line in text[1:]:
        fields = line.split()
        if len(fields) != 5:
            raise Unreadable(f"{name}: unexpected line '{line}'")
        try:
            rows.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        except ValueError:
            raise Unreadable(f"{name}: no slack in '{line}'")
    if {(corner, check) for corner, check, _, _ in rows} != {(c, k) for c in ("slow", "fast") for k in ("setup", "hold")}:
        raise Unreadable(f"{name} lacks a corner or a check")
    return rows


def read_pending(path):
    if not os.path.isfile(path):
        return []
    keys = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="the route stage's report folder")
    parser.add_argument("--pending", required=True, help="the list of open sign-off items")
    args = parser.parse_args()
    folder = args.reports
    report = Report()
    pending = read_pending(args.pending)

    try:
        # constraints
        for mode, suffix in MODES.items():
            warnings = read_constraints(folder, f"constraints{suffix}.txt")
            report.check(not warnings, f"constraints of mode {mode} match the design",
                         "; ".join(warnings[:5]))

        unread = set(lines(folder, "unread_inputs.txt"))
        tied = {line.strip().replace("\\", "") for line in lines(folder, "tied_clock_pins.txt") if line.strip()}
        unconstrained = None
        for mode, suffix in MODES.items():
            endpoints, unclocked, others = read_check_setup(folder, f"check_setup_{mode}.txt")
            report.check(not others, f"clocks and loops of mode {mode}", "; ".join(others[:5]))
            unclocked = {pin.replace("\\", "") for pin in unclocked} - tied
            report.check(not unclocked, f"every register of mode {mode} is clocked or has its clock pin tied",
                         ", ".join(sorted(unclocked)[:10]))
            endpoints -= unread
            unconstrained = endpoints if unconstrained is None else unconstrained & endpoints
        report.check(not unconstrained, "every endpoint is constrained in some mode",
                     ", ".join(sorted(unconstrained)[:10]))

        # macros
        macros = [line.split() for line in lines(folder, "macros.txt") if line.strip()]
        if not macros or any(len(fields) != 3 or fields[0] != "macro" for fields in macros):
            raise Unreadable("macros.txt lists no macro, or a line of another form")
        illegal = [f"{name} ({state})" for _, name, state in macros if state != "legal"]
        report.check(not illegal, f"{len(macros)} macros placed legally", ", ".join(illegal))

        # supplies, wiring, global and detailed routes
        supply = counts(folder, "supply.txt", ["unconnected_supply_pins"])
        report.check(supply["unconnected_supply_pins"] == 0, "every supply pin is connected",
                     f"{supply['unconnected_supply_pins']} open")
        wiring = counts(folder, "wiring.txt", ["unrouted_nets", "wiring_faults"])
        report.check(wiring["unrouted_nets"] == 0, "every signal net is routed", f"{wiring['unrouted_nets']} unrouted")
        report.check(wiring["wiring_faults"] == 0, "wiring has no opens", f"{wiring['wiring_faults']} faults")
        overflow = counts(folder, "overflow_repaired.txt", ["overflow_edges"])
        report.check(overflow["overflow_edges"] == 0, "global routes fit", f"{overflow['overflow_edges']} edges short")
        violations = counts(folder, "drc.txt", ["router_violations"])
        report.check(violations["router_violations"] == 0, "router leaves no violation",
                     f"{violations['router_violations']} violations")

        # slack, by mode, check and corner
        for mode, suffix in MODES.items():
            for corner, check, worst, total in read_timing(folder, f"timing{suffix}.txt"):
                key = f"{DESIGN}:slack:{check}/{mode}/{corner}"
                listed = any(fnmatch.fnmatchcase(key, pattern) for pattern in pending)
                detail = f"worst {worst:.3f} ns, total {total:.3f} ns"
                if worst < 0 and listed:
                    detail += ", listed in pending"
                report.check(worst >= 0 or listed, f"{check} slack of mode {mode} at corner {corner}", detail)
    except Unreadable as fault:
        report.check(False, "reports of the routed run can be read", str(fault))

    print(f"{report.failures} failure(s)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
