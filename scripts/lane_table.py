#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_table.py : lane window table for the integration notes
# ----------------------------------------------------------------------------
"""Join the flat lane reports of SS and FF into one RST table.

Reads the reports that make lane-skew writes, one for each corner, and
prints a table with a row for each channel and lane. A report that is
missing, ends without its verdict line or holds a row that does not parse
fails the script, as does a row missing from one corner.
"""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(-|-?\d+\.\d)\s+(-|-?\d+\.\d)\s+(-|-?\d+\.\d)\s+(-|-?\d+\.\d)\s+(PASS|FAIL)\s*$")
VERDICT = re.compile(r"^lane_skew \S+ (\S+): .*: (PASS|FAIL)\s*$")
HEADER = re.compile(r"^(Lane windows|Channel\s+Lane|Parasitics: \d+ drivers without)")


def read_report(path):
    rows = {}
    verdict = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or HEADER.match(line):
                continue
            match = VERDICT.match(line)
            if match:
                verdict = match.group(2)
                continue
            match = ROW.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line}")
            channel, lane = match.group(1), match.group(2)
            rows[(channel, lane)] = match.groups()[2:]
    if verdict is None:
        raise ValueError(f"{path}: no verdict line")
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows, verdict


def lane_key(key):
    channel, lane = key
    order = {"cmd": 8, "valid": 9}
    return (int(channel) if channel.isdigit() else -1, order.get(lane, int(lane) if lane.isdigit() else 10))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="lane report at SS")
    parser.add_argument("--ff", required=True, help="lane report at FF")
    args = parser.parse_args()

    try:
        slow, slow_verdict = read_report(args.ss)
        fast, fast_verdict = read_report(args.ff)
    except (OSError, ValueError) as error:
        print(f"lane_table: FAIL (cannot run: {error})")
        return 1
    if set(slow) != set(fast):
        print(f"lane_table: FAIL (rows differ between the corners: {sorted(set(slow) ^ set(fast))[:5]})")
        return 1

    titles = ("Channel", "Lane", "SS write", "SS read", "FF write", "FF read", "Result")
    table = []
    failures = 0
    for key in sorted(slow, key=lane_key):
        cells = list(key)
        passed = True
        for rows in (slow, fast):
            early, late, setup, hold, result = rows[key]
            cells.append("-" if early == "-" else f"{early} to {late}")
            cells.append("-" if setup == "-" else f"{setup} / {hold}")
            passed = passed and result == "PASS"
        cells.append("PASS" if passed else "FAIL")
        failures += not passed
        table.append(cells)

    widths = [max(len(str(row[column])) for row in table + [titles]) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    print(f"{len(table) - failures} of {len(table)} rows pass at both corners "
          f"(SS report {slow_verdict}, FF report {fast_verdict}).")
    return 0 if failures == 0 and slow_verdict == "PASS" and fast_verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
