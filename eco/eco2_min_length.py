#!/usr/bin/env python3
"""Match flag of the minimum length ECO in the start netlist."""

import os
import random
import re
import sys

WIDTH = 256
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
SELECTOR = "u_selector."


def block_after(text, start):
    depth, index = 1, start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index]


def cell_functions():
    """{cell: {output pin: Python expression of its input pins}}, from the slow Liberty."""
    text = open(LIBERTY).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block_after(text, match.end())
        outputs = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block_after(body, pin.end())
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if function and re.search(r"direction\s*:\s*\"?output", pin_body):
                outputs[pin.group(1)] = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
        cells[match.group(1)] = outputs
    return cells


def read_netlist(path):
    """The module's text and its instances as (cell, name, {pin: net}, text span)."""
    text = open(path).read()
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))}
        instances.append((match.group(1), match.group(2).strip(), pins, match.span()))
    return text, instances


def simulate(instances, functions):
    """A random value of WIDTH cycles on every net, with registers, macros and ports as free inputs."""
    draw = random.Random(1)
    ones = (1 << WIDTH) - 1
    values = {"1'b0": 0, "1'b1": ones}
    drivers = {}
    for cell, name, pins, _ in instances:
        outputs = functions.get(cell)
        if outputs is None or cell.startswith("sg13g2_slgcp"):
            continue
        for pin, expression in outputs.items():
            if pin not in pins:
                continue
            if "IQ" in expression:
                values[pins[pin]] = draw.getrandbits(WIDTH)
            else:
                drivers[pins[pin]] = (pins, expression)

    def value(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in drivers:
                values[top] = draw.getrandbits(WIDTH)
                stack.pop()
                continue
            pins, expression = drivers[top]
            needed = [pins.get(name) for name in re.findall(r"[A-Za-z_]\w*", expression)]
            missing = [other for other in needed if other is not None and other not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: values.get(pins.get(name), 0) for name in re.findall(r"[A-Za-z_]\w*", expression)}
            values[top] = eval(expression, {}, scope) & ones
            stack.pop()
        return values[net]

    for net in list(drivers):
        value(net)
    return values, drivers


def register_output(instances, register):
    for cell, name, pins, _ in instances:
        if name.lstrip("\\").startswith(SELECTOR + register + "$") and "Q" in pins:
            return pins["Q"]
    raise SystemExit(f"eco2_min_length: FAIL no register {SELECTOR}{register} in the start netlist")


def main():
    if len(sys.argv) != 3:
        print("eco2_min_length: FAIL usage: eco2_min_length.py START_NETLIST FLAG_TCL")
        return 2
    text, instances = read_netlist(sys.argv[1])
    functions = cell_functions()
    values, drivers = simulate(instances, functions)
    ones = (1 << WIDTH) - 1

    # Find the match flag of the TOKEN stage
    # It is the net equal to start ? length >= 4 : active, or its inverse, whose driver reads no copy of it.
    start = register_output(instances, "token_start")
    active = register_output(instances, "token_active")
    length = [register_output(instances, f"token_length[{bit}]") for bit in range(4)]
    flag = (values[start] & (values[length[3]] | values[length[2]])) | (~values[start] & values[active])
    flag &= ones
    copies = {net: value == flag for net, value in values.items() if value in (flag, ~flag & ones)}
    roots = [net for net in copies if net in drivers
             and not any(drivers[net][0].get(pin) in copies for pin in re.findall(r"[A-Za-z_]\w*", drivers[net][1]))]
    if len(roots) != 1:
        print(f"eco2_min_length: FAIL the match flag has {len(roots)} roots among {sorted(copies)}")
        return 1
    root = roots[0]
    positive = copies[root]
    print(f"eco2_min_length: match flag at {root} ({'true' if positive else 'inverted'}), {len(copies)} nets carry it")

    # Name the root's driver for the edit script
    found = [(name, pin) for cell, name, pins, _ in instances for pin in functions.get(cell, {}) if pins.get(pin) == root]
    if len(found) != 1:
        print(f"eco2_min_length: FAIL {root} has {len(found)} drivers")
        return 1
    driver, pin = found[0]
    with open(sys.argv[2], "w") as out:
        out.write(f"set match_flag_driver {{{driver.lstrip(chr(92))}}}\n")
        out.write(f"set match_flag_pin {pin}\n")
        out.write(f"set match_flag_inverted {0 if positive else 1}\n")
    print(f"eco2_min_length: driver {driver} pin {pin}, written to {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
