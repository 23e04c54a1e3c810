#!/usr/bin/env python3
"""Each check's time in a sign-off run, from the run's report.json.

  check_times.py REPORT_JSON --run NAME [--csv runs/check_times.csv]

Prints one line a check (status and the seconds that the sign-off reports for
it) and, with --csv, replaces the run's rows in that file. The seconds are the
sign-off's own figure for each check; checks that share one tool run (the
timing audit gives clocks, sdc, constrained and exceptions) show the same time.
Exits non-zero when the report cannot be read or holds no check.
"""
import argparse
import csv
import json
import os
import sys

HEADER = ["run", "check", "status", "seconds"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--run", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_times: cannot read {args.report}: {error}")
    if not checks:
        sys.exit(f"check_times: {args.report} holds no check")
    rows = []
    for name, check in checks.items():
        if "status" not in check or "seconds" not in check:
            sys.exit(f"check_times: check {name} has no status or time in {args.report}")
        rows.append([args.run, name, check["status"], f"{float(check['seconds']):.1f}"])
    rows.sort(key=lambda row: float(row[3]))
    print(f"check times of run {args.run} ({report.get('verdict', 'no verdict')}), seconds")
    for row in rows:
        print(f"  {row[1]:<12} {row[2]:<5} {row[3]:>8}")
    if args.csv:
        kept = []
        if os.path.exists(args.csv):
            with open(args.csv, newline="") as handle:
                reader = csv.reader(handle)
                if next(reader, None) != HEADER:
                    sys.exit(f"check_times: {args.csv} has an unexpected header")
                kept = [row for row in reader if row and row[0] != args.run]
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(HEADER)
            writer.writerows(kept + rows)


if __name__ == "__main__":
    main()
