"""Timing model against the block's own timing"""

import os
import re
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")

# Arcs and their figures
# Each figure is a time after the clk or pclk edge at the block's clock port, and not a slack. The SDC counts the
# block's port budgets from a register near the mean clock arrival, which the wrapper does not have, so the two
# slacks differ by about the clock's insertion delay.
ARCS = (
    ("s_tdata_setup", "s_tdata latest arrival", "latest"),
    ("s_tdata_hold", "s_tdata earliest arrival", "earliest"),
    ("pwdata_setup", "pwdata latest arrival", "latest"),
    ("pwdata_hold", "pwdata earliest arrival", "earliest"),
    ("m_tdata_max", "m_tdata clock to output, max", "arrival"),
    ("m_tdata_min", "m_tdata clock to output, min", "arrival"),
    ("prdata_max", "prdata clock to output, max", "arrival"),
    ("prdata_min", "prdata clock to output, min", "arrival"),
)


def write_wrapper(netlist, path):
    """Copy the block's port list into a wrapper that holds the model as one cell."""
    ports, declarations = [], []
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);", line)
            if match:
                declarations.append(line.strip())
                ports.append(match.group(3))
            elif re.match(r"\s*(wire|\w+\s+\w+\s*\()", line) and ports:
                break
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    with open(path, "w") as wrapper:
        wrapper.write(f"module match_finder_wrapper ({', '.join(ports)});\n")
        wrapper.write("".join(f" {line}\n" for line in declarations))
        wrapper.write(f" match_finder block (\n    {connections});\nendmodule\n")
    return len(ports)


def read_figure(report, kind):
    """Return the figure, the start and the end of the worst path in one report."""
    with open(report) as text:
        lines = text.read().splitlines()
    start = end = external = arrival = slack = None
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif "input external delay" in line and external is None:
            external = float(line.split()[1])
        elif line.rstrip().endswith("data arrival time") and arrival is None:
            arrival = float(line.split()[0])
        elif "slack (" in line:
            slack = float(line.split()[0])
    if slack is None:
        return None, start, end
    if kind == "latest":
        return external + slack, start, end
    if kind == "earliest":
        return external - slack, start, end
    return arrival, start, end


def run_side(tool, side, corner, views, reports, threads):
    environment = dict(os.environ, VIEW_CORNER=corner, VIEW_DIR=views, VIEW_SIDE=side, VIEW_REPORTS=reports)
    command = [tool, "-exit", "-no_splash", "-threads", str(threads), "scripts/views_timing.tcl"]
    log = os.path.join(reports, f"{side}_{corner}.log")
    with open(log, "w") as output:
        status = subprocess.call(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit(f"compare_views: FAIL the {side} session of the {corner} corner ended with exit {status}, see {log}")
    print(f"compare_views: {side} {corner} done", flush=True)


def main():
    views, threads = sys.argv[1], int(sys.argv[2])
    reports = os.path.join(views, "compare")
    os.makedirs(reports, exist_ok=True)
    count = write_wrapper(os.path.join(views, "match_finder.v"), os.path.join(reports, "wrapper.v"))
    print(f"compare_views: wrapper with {count} ports", flush=True)

    # Time both sides at every corner
    # The block is timed in openroad, as sign-off times it, because the SDC leaves the SRAMs out of its choice of
    # reference register only where a layout database is loaded. The wrapper needs only Liberty, so sta times it.
    for corner in CORNERS:
        run_side("openroad", "block", corner, views, reports, threads)
        run_side("sta", "model", corner, views, reports, threads)

    # Gather the figures
    rows = []
    for arc, label, kind in ARCS:
        for corner in CORNERS:
            block, block_start, block_end = read_figure(os.path.join(reports, f"block_{corner}_{arc}.rpt"), kind)
            model, model_start, model_end = read_figure(os.path.join(reports, f"model_{corner}_{arc}.rpt"), kind)
            if block is None or model is None:
                sys.exit(f"compare_views: FAIL no path for {arc} at the {corner} corner")
            port = block_start if kind in ("latest", "earliest") else block_end
            model_port = model_start if kind in ("latest", "earliest") else model_end
            rows.append((label, corner, block, model, model - block, port, model_port))

    # Print the table and keep it beside the views
    header = ("arc", "corner", "block (ns)", "model (ns)", "model - block (ns)", "block's port", "model's port")
    widths = [max(len(header[i]), *(len(f"{row[i]:+.3f}" if isinstance(row[i], float) else row[i]) for row in rows))
              for i in range(len(header))]
    table = [" | ".join(name.ljust(width) for name, width in zip(header, widths))]
    table.append("-+-".join("-" * width for width in widths))
    for row in rows:
        cells = [f"{value:+.3f}" if isinstance(value, float) else value for value in row]
        table.append(" | ".join(cell.ljust(width) for cell, width in zip(cells, widths)))
    with open(os.path.join(reports, "compare.txt"), "w") as output:
        output.write("\n".join(table) + "\n")
    print("\n".join(table))
    worst = max(abs(row[4]) for row in rows)
    print(f"compare_views: largest difference {worst:.3f} ns, table in {reports}/compare.txt")


if __name__ == "__main__":
    main()
