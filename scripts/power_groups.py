#!/usr/bin/env python3
"""Standard-cell power of a sign-off run by group, and the workload share in which each clock gate opens.

Usage: power_groups.py SIGNOFF_FOLDER

Reads power/instances.tsv and activity/activity.tcl of a sign-off run. Clock-tree buffers are the
clkbuf* and channel_* cells; a gate's open share is its output's transitions over those of clk.
"""
import collections
import re
import sys


def main():
    folder = sys.argv[1]
    activity = {}
    for line in open(f"{folder}/activity/activity.tcl"):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in activity:
        sys.exit(f"power_groups: no activity of clk in {folder}")

    # Sum the cells by group
    power = collections.defaultdict(float)
    count = collections.Counter()
    tree_masters = collections.Counter()
    registers = {}
    for line in open(f"{folder}/power/instances.tsv"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        name, cell, total = fields[0], fields[1], float(fields[5])
        if cell.startswith("RM_"):
            group = "macros"
        elif cell.startswith(("sg13g2_sdf", "sg13g2_df")):
            group = "flip-flops"
            registers[name] = total
        elif cell.startswith("sg13g2_slgcp"):
            group = "clock gates"
        elif name.startswith(("clkbuf", "channel_")):
            group = "clock tree"
            tree_masters[cell] += 1
        elif "buf" in cell or "inv" in cell:
            group = "other buffers and inverters"
        elif cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        else:
            group = "other logic"
        power[group] += total * 1e3
        count[group] += 1
    cells = sum(value for group, value in power.items() if group != "macros")
    for group in ("flip-flops", "clock tree", "clock gates", "other buffers and inverters", "other logic", "macros"):
        print(f"power_groups: {group:30s} {count[group]:7d} cells {power[group]:8.3f} mW")
    print(f"power_groups: standard cells {cells:.3f} mW")
    print("power_groups: clock tree by buffer " + ", ".join(f"{cell} {number}" for cell, number in sorted(tree_masters.items())))

    # Count registers clocked in every cycle
    clocked = [name for name in registers if activity.get(f"{name}.CLK", 0.0) > 0.9 * activity["clk"]]
    quiet = [name for name in clocked if activity.get(f"{name}.Q", 0.0) < 0.01 * activity["clk"] / 2]
    print(f"power_groups: {len(clocked)} flip-flops clocked in over 90% of cycles, {len(quiet)} of them changing "
          f"in under 1% ({sum(registers[name] for name in quiet) * 1e3:.3f} mW)")

    # List the gates
    for name in sorted(key[:-5] for key in activity if key.endswith(".GCLK")):
        print(f"power_groups: gate {name} open {activity[name + '.GCLK'] / activity['clk']:.4f}")


if __name__ == "__main__":
    main()
