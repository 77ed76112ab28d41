#!/usr/bin/env python3
"""Change sites of the arbitration ECO in the start netlist."""

import itertools
import re
import sys

from eco2_min_length import cell_functions, read_netlist

PRIORITY = "u_window.u_priority."
THRESHOLD = "u_scrubber.u_threshold."


def site_cells(instances, prefix):
    return [(cell, name.lstrip("\\"), pins) for cell, name, pins, _ in instances if name.lstrip("\\").startswith(prefix)]


def evaluate(cells, functions, inputs, assignment):
    """Values of the site's nets for one assignment of its inputs."""
    values = dict(zip(inputs, assignment))
    pending = list(cells)
    while pending:
        waiting = []
        for cell, name, pins in pending:
            outputs = functions[cell]
            names = {pin for expression in outputs.values() for pin in re.findall(r"[A-Za-z_]\w*", expression)}
            if any(pins.get(pin) not in values for pin in names if pin in pins):
                waiting.append((cell, name, pins))
                continue
            scope = {pin: values[pins[pin]] for pin in names if pin in pins}
            for pin, expression in outputs.items():
                if pin in pins:
                    values[pins[pin]] = eval(expression, {}, scope) & 1
        if len(waiting) == len(pending):
            raise SystemExit("eco1_arbitration: FAIL the priority cells form a loop or read an undriven net")
        pending = waiting
    return values


def main():
    if len(sys.argv) != 4:
        print("eco1_arbitration: FAIL usage: eco1_arbitration.py START_NETLIST REVISION_NETLIST SITES_TCL")
        return 2
    functions = cell_functions()
    _, start = read_netlist(sys.argv[1])
    _, revision = read_netlist(sys.argv[2])

    # Find the priority's inputs and outputs
    # The inputs are the nets that its cells read and do not drive, the outputs those that they drive for others.
    priority = site_cells(start, PRIORITY)
    if not priority:
        print(f"eco1_arbitration: FAIL no cell {PRIORITY}* in the start netlist")
        return 1
    drivers = {}
    for cell, name, pins, _ in start:
        for pin in functions.get(cell, {}):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)
    driven = {pins[pin]: (name, pin) for cell, name, pins in priority for pin in functions[cell] if pin in pins}
    read = {net for cell, name, pins in priority for pin, net in pins.items() if pin not in functions[cell]}
    inputs = sorted(read - set(driven))
    loads_outside = {net for cell, name, pins, _ in start if not name.lstrip("\\").startswith(PRIORITY)
                     for pin, net in pins.items() if pin not in functions.get(cell, {})}
    outputs = sorted(net for net in driven if net in loads_outside)

    # Name each input as a copy of one of the module's three ports by the outputs' functions
    # Repair can feed the cells from buffered, inverted or cloned copies of a port, so each input is tried as
    # either polarity of each port. The selection follows the scrub request, its grant is scrub and not datapath,
    # and the rebuild grant is rebuild and neither of the others.
    rows = list(itertools.product((0, 1), repeat=3))
    scrub, rebuild, datapath = 0, 1, 2
    want = {
        "selected": [row[scrub] for row in rows],
        "grant": [row[scrub] & (1 - row[datapath]) for row in rows],
        "rebuild": [row[rebuild] & (1 - row[scrub]) & (1 - row[datapath]) for row in rows],
    }
    found = None
    for choice in itertools.product(range(6), repeat=len(inputs)):
        tables = {net: [] for net in outputs}
        for row in rows:
            values = evaluate(priority, functions, inputs, [row[port % 3] ^ (port // 3) for port in choice])
            for net in outputs:
                tables[net].append(values[net])
        match = {}
        for role, table in want.items():
            nets = [net for net in outputs if tables[net] == table]
            if len(nets) == 1:
                match[role] = nets[0]
        if len(match) == 3:
            found = (dict(zip(inputs, choice)), match)
            break
    if not found:
        print(f"eco1_arbitration: FAIL no naming of the inputs {inputs} gives the priority's outputs {outputs}")
        return 1
    ports, match = found
    names = ("scrub", "rebuild", "datapath")
    print("eco1_arbitration: priority inputs " +
          ", ".join(f"{net} = {'not ' if port // 3 else ''}{names[port % 3]}" for net, port in sorted(ports.items())))

    # Take for each output the copies that its old cells read
    # A new gate then loads the nets that repair sized for that output, and a copy of the other polarity is
    # passed over for the source itself.
    def cone_inputs(net):
        seen, stack, found_inputs = set(), [net], set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top in inputs:
                found_inputs.add(top)
                continue
            if top in driven:
                cell, pins = drivers[top]
                stack.extend(net for pin, net in pins.items() if pin not in functions[cell])
        return found_inputs

    copies = {}
    for role, net in match.items():
        used = cone_inputs(net)
        for port, signal in enumerate(names):
            candidates = sorted(copy for copy in used if ports[copy] == port)
            if not candidates:
                candidates = sorted(copy for copy in inputs if ports[copy] == port)
            if not candidates:
                print(f"eco1_arbitration: FAIL no input carries {signal} in its own polarity")
                return 1
            copies[(role, signal)] = candidates[0]

    # Take the threshold's bits from the revision's synthesis
    # Each bit is a buffer of a tie cell, and a buffer keeps its name from one synthesis to the next.
    # A buffer that repair put in front of a bit is followed back to its tie cell.
    def threshold_ties(instances):
        drivers = {}
        for cell, name, pins, _ in instances:
            for pin in functions.get(cell, {}):
                if pin in pins:
                    drivers[pins[pin]] = (cell, pins)

        def tie_value(net):
            for _ in range(8):
                cell, pins = drivers.get(net, (None, {}))
                if cell == "sg13g2_tielo":
                    return 0
                if cell == "sg13g2_tiehi":
                    return 1
                if cell is None or not cell.startswith("sg13g2_buf"):
                    return None
                net = pins.get("A")
            return None

        return {name: tie_value(pins.get("A")) for cell, name, pins in site_cells(instances, THRESHOLD)
                if cell.startswith("sg13g2_buf")}

    start_bits = threshold_ties(start)
    revision_bits = threshold_ties(revision)
    if not start_bits or set(start_bits) != set(revision_bits) or None in start_bits.values() or None in revision_bits.values():
        print(f"eco1_arbitration: FAIL the threshold buffers differ: start {start_bits}, revision {revision_bits}")
        return 1
    changed = {name: value for name, value in revision_bits.items() if start_bits[name] != value}
    print(f"eco1_arbitration: threshold {sum(start_bits.values())} bits set in the start, {len(changed)} change")

    with open(sys.argv[3], "w") as out:
        for role in ("selected", "grant", "rebuild"):
            name, pin = driven[match[role]]
            out.write(f"set priority_{role} {{{{{name}}} {pin} {{{match[role]}}}}}\n")
            for signal in ("scrub", "rebuild", "datapath"):
                out.write(f"set {signal}_for_{role} {{{copies[(role, signal)]}}}\n")
        out.write("set threshold_changes {" + " ".join(f"{{{name}}} {value}" for name, value in sorted(changed.items())) + "}\n")
    print(f"eco1_arbitration: sites written to {sys.argv[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
