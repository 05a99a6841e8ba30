#!/usr/bin/env python3
"""Write a bad input for the register-by-register proof: the netlist with the two input nets of one gate in the
data cone of the loop filter's lock register exchanged, where the exchange changes what that register loads."""

import argparse
import random
import re
import sys

# bit 78 of the loop-state word is the lock flag that the merge writes on W0, from the held lock of the channel
LOCK_REGISTER = "u_loop_filter.w0_data[78]"
LOCK_SOURCE = "u_loop_filter.held_lock"
SAMPLES = 4096


def fail(message):
    sys.exit(f"lock gate case: {message}")


# liberty

def groups(text, start=0):
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, start)
        if not match:
            return
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                fail("unbalanced braces in the Liberty file")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():position - 1]
        start = position


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"\\\n", " ", text)
        library = next(groups(text), None)
        if not library or library[0] != "library":
            fail(f"{path} holds no library group")
        for kind, name, body in groups(library[2]):
            if kind != "cell":
                continue
            inputs, outputs = [], {}
            sequential = False
            for inner_kind, inner_name, inner_body in groups(body):
                if inner_kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    sequential = True
                if inner_kind != "pin":
                    continue
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", inner_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner_body)
                if direction and direction.group(1) == "input":
                    inputs.append(inner_name)
                elif direction and direction.group(1) == "output":
                    outputs[inner_name] = function.group(1) if function else None
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                sequential = True
            cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
    return cells


# liberty functions as bit-parallel integers

def evaluate(function, values, mask):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'&*|+^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = alternatives()
            if take() != ")":
                fail(f"unreadable function {function}")
        elif token == "!":
            value = mask & ~primary()
        elif token == "0":
            value = 0
        elif token == "1":
            value = mask
        elif token in values:
            value = values[token]
        else:
            fail(f"function {function} names {token}, which is no input")
        while peek() == "'":
            take()
            value = mask & ~value
        return value

    def product():
        value = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value |= exclusive()
        return value

    value = alternatives()
    if peek() is not None:
        fail(f"unreadable function {function}")
    return value


def exchange_matters(cell, first, second):
    names = cell["inputs"]
    size = len(names)
    if size > 12:
        return False
    rows = 1 << size
    mask = (1 << rows) - 1
    values = {}
    for index, name in enumerate(names):
        pattern = 0
        for row in range(rows):
            if row >> index & 1:
                pattern |= 1 << row
        values[name] = pattern
    swapped = dict(values)
    swapped[first], swapped[second] = values[second], values[first]
    return any(function and evaluate(function, values, mask) != evaluate(function, swapped, mask)
               for function in cell["outputs"].values())


# netlist

def read_netlist(path, cells):
    text = open(path).read()
    instance = re.compile(r"^[ \t]*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    instances = {}
    drivers = {}
    for match in instance.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        instances[name] = {"cell": kind, "pins": pins, "span": match.span(3)}
        library = cells.get(kind)
        for pin, net in pins.items():
            if library and pin in library["outputs"]:
                drivers[net] = (name, pin)
    return text, instances, drivers


def registers_named(instances, cells, register):
    found = []
    for name, instance in instances.items():
        plain = re.sub(r"\$_[A-Z0-9_]+_$", "", name.lstrip("\\"))
        if plain == register and cells.get(instance["cell"], {}).get("sequential"):
            found.append(name)
    return found


def find_register(instances, cells, register):
    found = registers_named(instances, cells, register)
    if len(found) != 1:
        fail(f"{len(found)} registers named {register} in the netlist, where exactly one was expected")
    return found[0]


# nets that carry the source register's value or its complement, through buffers and inverters
def copies(instances, cells, register):
    readers = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            readers.setdefault(net, []).append((name, pin))
    nets = [net for pin, net in instances[register]["pins"].items() if pin in cells[instances[register]["cell"]]["outputs"]]
    found = set()
    while nets:
        net = nets.pop()
        if net in found:
            continue
        found.add(net)
        for name, pin in readers.get(net, []):
            library = cells.get(instances[name]["cell"])
            if library and not library["sequential"] and library["inputs"] == [pin] and len(library["outputs"]) == 1:
                nets += [instances[name]["pins"][output] for output in library["outputs"] if output in instances[name]["pins"]]
    return found


def data_cone(instances, drivers, cells, register):
    pins = instances[register]["pins"]
    if "D" not in pins:
        fail(f"register {register} has no D pin")
    cone = []
    seen = set()
    nets = [pins["D"]]
    while nets:
        net = nets.pop(0)
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, _ = drivers[net]
        library = cells.get(instances[name]["cell"])
        if not library or library["sequential"]:
            continue
        if name not in cone:
            cone.append(name)
        nets += [instances[name]["pins"][pin] for pin in library["inputs"] if pin in instances[name]["pins"]]
    return cone


# random values on the cone's inputs, once with the gate as it is and once with the two nets exchanged
def register_sees(instances, drivers, cells, cone, register, gate, first, second):
    inside = set(cone)
    mask = (1 << SAMPLES) - 1
    generator = random.Random(78)
    values = {}

    def value(net, exchanged):
        key = (net, exchanged)
        if key in values:
            return values[key]
        if net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = mask
        elif net in drivers and drivers[net][0] in inside:
            name, pin = drivers[net]
            library = cells[instances[name]["cell"]]
            connected = dict(instances[name]["pins"])
            if exchanged and name == gate:
                connected[first], connected[second] = connected[second], connected[first]
            inputs = {port: value(connected[port], exchanged) if port in connected else 0 for port in library["inputs"]}
            result = evaluate(library["outputs"][pin], inputs, mask)
        else:
            result = values.setdefault((net, None), generator.getrandbits(SAMPLES))
        values[key] = result
        return result

    sys.setrecursionlimit(100000)
    data = instances[register]["pins"]["D"]
    return value(data, False) != value(data, True)


# gates where the held lock enters the logic first, then the others from the register back
def pick(instances, drivers, cells, cone, register, source):
    lock = set()
    for name in registers_named(instances, cells, source):
        lock |= copies(instances, cells, name)
    entry = [name for name in cone if lock & set(instances[name]["pins"].values())]
    for name in entry + [name for name in cone if name not in entry]:
        instance = instances[name]
        library = cells[instance["cell"]]
        pins = [pin for pin in library["inputs"] if pin in instance["pins"]]
        for index, first in enumerate(pins):
            for second in pins[index + 1:]:
                if instance["pins"][first] == instance["pins"][second]:
                    continue
                if not exchange_matters(library, first, second):
                    continue
                if register_sees(instances, drivers, cells, cone, register, name, first, second):
                    return name, first, second
    return None


def exchanged_text(text, instance, first, second):
    start, end = instance["span"]
    body = text[start:end]
    nets = instance["pins"]

    def swap(match):
        pin = match.group(1)
        net = nets[second] if pin == first else nets[first]
        return f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})"

    body = re.sub(r"\.(" + re.escape(first) + "|" + re.escape(second) + r")\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", swap, body)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--output", required=True, help="the netlist with the two nets exchanged")
    parser.add_argument("--register", default=LOCK_REGISTER)
    parser.add_argument("--source", default=LOCK_SOURCE, help="register whose gates are tried first")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    text, instances, drivers = read_netlist(arguments.netlist, cells)
    register = find_register(instances, cells, arguments.register)
    cone = data_cone(instances, drivers, cells, register)
    if not cone:
        fail(f"the data pin of {register} is driven by no gate")

    choice = pick(instances, drivers, cells, cone, register, arguments.source)
    if not choice:
        fail(f"no gate among the {len(cone)} of the data cone of {register} has two inputs on different nets "
             "whose exchange changes what the register loads")
    gate, first, second = choice
    instance = instances[gate]
    changed = exchanged_text(text, instance, first, second)
    if changed == text:
        fail(f"the exchange of {first} and {second} on {gate} left the netlist as it was")
    open(arguments.output, "w").write(changed)

    print(f"lock gate case: register {register.strip()} ({instances[register]['cell']}), {len(cone)} gates in its data cone")
    print(f"lock gate case: gate {gate.strip()} ({instance['cell']}), {first} on {instance['pins'][first]} and "
          f"{second} on {instance['pins'][second]} exchanged")
    print(f"lock gate case: wrote {arguments.output}")


if __name__ == "__main__":
    main()
