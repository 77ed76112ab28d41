# Annotation and timing violations of a timed run of the simulator

import pathlib
import re
import sys

ANNOTATION = re.compile(r"^\[sdf\] (\S+) .*cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\);"
                        r".*INTERCONNECT/PORT \d+ \(\d+ applied, (\d+) unresolved\);.*parse errors (\d+);")
SUMMARY = re.compile(r"^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation")
BENCH_ERROR = re.compile(r"^ERROR: \S+\.sv:\d+: ")
HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"


def fail(text):
    print(f"timing_violations: FAIL {text}")
    return 1


def main(log_path, report_path, output_path):
    log = pathlib.Path(log_path)
    report = pathlib.Path(report_path)
    for path in (log, report):
        if not path.is_file():
            return fail(f"no {path}")

    # Check that every file was annotated in full and that the run ended in its own time
    annotated = 0
    summaries = 0
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("[sdf]"):
            match = ANNOTATION.match(line)
            if not match:
                return fail(f"{log}: unread annotation line: {line[:120]}")
            name, matched, total, missing, mismatched, unresolved, errors = match.groups()
            if matched != total or int(missing) or int(mismatched) or int(unresolved) or int(errors):
                return fail(f"{log}: {name} was not annotated in full")
            annotated += 1
        elif SUMMARY.match(line):
            summaries += 1
        elif re.search(r"\b(error|fatal)\b", line, re.IGNORECASE) and not BENCH_ERROR.match(line):
            return fail(f"{log}: {line[:160]}")
    if annotated == 0 or summaries != 1:
        return fail(f"{log}: {annotated} annotation lines and {summaries} timing check summaries")

    # Write the violations in picoseconds
    rows = report.read_text(errors="replace").splitlines()
    if not rows or rows[0] != HEADER:
        return fail(f"{report}: unknown header")
    lines = ["time_ps\tinstance\tcheck\tlimit_ps\tshort_ps"]
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 8 or not all(re.fullmatch(r"-?\d+", fields[k]) for k in (0, 4, 5, 6, 7)):
            return fail(f"{report}: unread row: {row[:120]}")
        time, instance, _, check, _, _, limit, short = fields
        lines.append("\t".join((time, instance, check.lstrip("$"), limit, short)))
    pathlib.Path(output_path).write_text("\n".join(lines) + "\n")
    print(f"timing_violations: {log.name}, {annotated} files annotated in full, {len(lines) - 1} violations")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: timing_violations.py LOG REPORT OUTPUT")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
