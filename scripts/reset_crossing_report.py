#!/usr/bin/env python3
# Reset crossing results

import argparse
import pathlib
import re
import sys

# A violation belongs to the sweep point whose reset was asserted at most this long before it
# The span covers a clear that the link clear's synchronizer delays by up to four pclk edges, and the release.
POINT_SPAN_PS = 200_000

START_LINE = re.compile(r"^reset_crossing: (\w+) part, rst_n at ")
CHECKS_LINE = re.compile(r"^reset_crossing: init sweep done, checks from ([0-9.]+) ns")
POINT_LINE = re.compile(r"^reset_crossing: ([a-z ]+ [0-9.]+ ns): (pass|FAIL), rst_n at ([0-9.]+) ns")
FAULT_LINE = re.compile(r"^reset_crossing: ([a-z ]+ [0-9.]+ ns): FAIL ([^,].*)$")
SUMMARY_LINE = re.compile(r"^reset_crossing: (\w+) part, (\d+) points, (\d+) failed")
VERDICT_LINE = re.compile(r"^RESET CROSSING (PASS|FAIL)$")


def fail(problems, text):
    problems.append(text)
    print(f"reset_crossing: FAIL {text}")


def kept(instance, prefixes):
    name = instance.split(".dut.", 1)[-1]
    return any(name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in ("[", "$") for prefix in prefixes)


def read_run(folder, run, prefixes, problems):
    log = folder / f"{run}.log"
    report = folder / f"{run}.violations"
    for path in (log, report):
        if not path.is_file():
            fail(problems, f"{run}: no {path}")
            return None

    part = None
    checks_from = None
    verdicts = []
    summaries = 0
    points = {}
    order = []
    faults = {}
    for line in log.read_text(errors="replace").splitlines():
        if match := START_LINE.match(line):
            part = match.group(1)
        elif match := CHECKS_LINE.match(line):
            checks_from = float(match.group(1)) * 1000
        elif match := POINT_LINE.match(line):
            name, verdict, asserted = match.groups()
            points[name] = {"bench": verdict == "pass", "asserted": float(asserted) * 1000, "timing": [],
                            "fault": faults.get(name)}
            order.append(name)
        elif match := FAULT_LINE.match(line):
            faults.setdefault(*match.groups())
        elif SUMMARY_LINE.match(line):
            summaries += 1
        elif match := VERDICT_LINE.match(line):
            verdicts.append(match.group(1))

    if part is None or checks_from is None or summaries != 1 or len(verdicts) != 1:
        fail(problems, f"{run}: the log lacks its start, checks, summary or verdict line")
        return None
    if verdicts[0] == "FAIL" and all(point["bench"] for point in points.values()):
        fail(problems, f"{run}: the bench failed outside its sweep points")
    if not points:
        fail(problems, f"{run}: no sweep point")

    # Attribute the violations at the registers that rst_n leaves alone
    resets = sorted((point["asserted"], name) for name, point in points.items())
    rows = report.read_text(errors="replace").splitlines()
    if not rows or rows[0] != "time_ps\tinstance\tcheck\tlimit_ps\tshort_ps":
        fail(problems, f"{run}: {report} has no header")
        return None
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 5 or not fields[0].isdigit():
            fail(problems, f"{run}: unread violation: {row[:120]}")
            continue
        time, instance, check, limit, short = fields
        time = int(time)
        if time < checks_from or not kept(instance, prefixes):
            continue
        owner = None
        for asserted, name in resets:
            if asserted <= time:
                owner = name if time - asserted <= POINT_SPAN_PS else None
        register = re.sub(r"\$.*", "", instance.split(".dut.", 1)[-1])
        text = f"{check} check at {register}, {short} ps short of {limit} ps at {time / 1000:.3f} ns"
        if owner is None:
            fail(problems, f"{run}: {text}, outside every sweep point")
        else:
            points[owner]["timing"].append(text)

    for name in order:
        fault = points[name]["fault"]
        timing = points[name]["timing"]
        if fault:
            print(f"reset_crossing: {name}: FAIL {fault}")
        if timing:
            more = f", and {len(timing) - 1} more" if len(timing) > 1 else ""
            print(f"reset_crossing: {name}: FAIL {timing[0]}{more}")
    return part, points, order


# Failed offsets as ranges, for each kind of point
def offsets(part, names):
    kinds = {}
    for name in names:
        kind, _, value = name[len(part) + 1:-3].rpartition(" ")
        kinds.setdefault(kind, []).append(float(value))
    texts = []
    for kind, values in kinds.items():
        values.sort()
        steps = [b - a for a, b in zip(values, values[1:]) if b - a > 1e-6]
        step = min(steps) if steps else 0
        ranges = [[values[0], values[0], 1]]
        for value in values[1:]:
            if value - ranges[-1][1] <= step + 1e-6:
                ranges[-1][1:] = [value, ranges[-1][2] + 1]
            else:
                ranges.append([value, value, 1])
        for first, last, count in ranges:
            span = f"{first:.3f}" if count == 1 else f"{first:.3f} to {last:.3f} ({count})"
            texts.append(f"{kind} {span}".strip())
    return ", ".join(texts)


def main():
    parser = argparse.ArgumentParser(description="Judge the runs of the reset crossing test.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--kept", nargs="+", required=True, help="registers that rst_n leaves alone")
    args = parser.parse_args()

    problems = []
    parts = {}
    for run in args.runs:
        result = read_run(args.folder, run, args.kept, problems)
        if result is None:
            continue
        part, points, order = result
        entry = parts.setdefault(part, {"points": {}, "order": []})
        entry["points"].update(points)
        entry["order"].extend(order)

    total = 0
    failed = 0
    for part, entry in parts.items():
        points = entry["points"]
        names = sorted(entry["order"], key=lambda name: (float(name.rsplit(" ", 2)[-2]), name))
        by_bench = [name for name in names if not points[name]["bench"]]
        by_timing = [name for name in names if points[name]["bench"] and points[name]["timing"]]
        total += len(names)
        failed += len(by_bench) + len(by_timing)
        print(f"reset_crossing: {part}: {len(names)} points, {len(by_bench) + len(by_timing)} failed "
              f"({len(by_bench)} by the bench, {len(by_timing)} by timing checks alone)")
        if by_bench:
            print(f"reset_crossing: {part}: failed by the bench at {offsets(part, by_bench)} ns")
        if by_timing:
            print(f"reset_crossing: {part}: failed by timing checks at {offsets(part, by_timing)} ns")

    print(f"reset_crossing: {total} points in {len(args.runs)} runs, {failed} failed, {len(problems)} other problems")
    if failed or problems or total == 0:
        print("RESET CROSSING FAIL")
        return 1
    print("RESET CROSSING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
