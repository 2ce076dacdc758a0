#!/usr/bin/env python3
import argparse
import pathlib
import sys

HEADER = ("Figure", "Limit", "Value", "Run")


def read_rows(path):
    """Rows of figure, limit, value, verdict and run, and for a figure that several steps measure,
    a number that is larger the worse the value."""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) not in (5, 6) or fields[3] not in ("pass", "FAIL"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        try:
            badness = float(fields[5]) if len(fields) == 6 else None
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        rows.append(fields[:5] + [badness])
    return rows


def merge(rows):
    """One row for each figure: the worst value, missed if any step missed it."""
    merged = {}
    for row in rows:
        figure = row[0]
        if figure not in merged:
            merged[figure] = list(row)
            continue
        kept = merged[figure]
        if row[5] is not None and (kept[5] is None or row[5] > kept[5]):
            merged[figure] = list(row)
            if kept[3] == "FAIL":
                merged[figure][3] = "FAIL"
        elif row[3] == "FAIL":
            kept[3] = "FAIL"
    return list(merged.values())


def main():
    parser = argparse.ArgumentParser(description="Collect the target checks into one table.")
    parser.add_argument("work", type=pathlib.Path, help="folder of the checks' .status, .rows and .log files")
    parser.add_argument("steps", nargs="+", help="every step that must have run")
    parser.add_argument("--table", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    rows, failed = [], []
    for step in arguments.steps:
        status = arguments.work / f"{step}.status"
        part = arguments.work / f"{step}.rows"
        try:
            code = int(status.read_text().strip())
        except (OSError, ValueError):
            code = None
        try:
            found = read_rows(part) if part.exists() else []
        except ValueError as error:
            found = []
            failed.append(f"{step}: {error}")
        if code != 0:
            failed.append(f"{step}: {'did not finish' if code is None else f'exit {code}'}, see {step}.log")
        if code != 0 and not any(row[3] == "FAIL" for row in found):
            found.append([step, "runs to the end", "did not finish" if code is None else f"exit {code}", "FAIL", "", None])
        if code == 0 and any(row[3] == "FAIL" for row in found):
            failed.append(f"{step}: passed with a missed figure")
        rows.extend(found)

    rows = merge(rows)
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [HEADER] + [(figure, limit, value if verdict == "pass" else f"{value}, missed", run)
                             for figure, limit, value, verdict, run, _ in rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    arguments.table.write_text("\n".join(lines) + "\n")

    width = max(len(row[0]) for row in rows) if rows else 10
    for figure, limit, value, verdict, run, _ in rows:
        print(f"{'ok  ' if verdict == 'pass' else 'MISS'} {figure:<{width}}  {value}  [{limit}]")
    for failure in failed:
        print(f"FAIL {failure}")
    print(f"TARGETS {'FAILED' if failed else 'PASSED'}: {sum(row[3] == 'FAIL' for row in rows)} of {len(rows)} figures missed, table in {arguments.table}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
