#!/usr/bin/env python3
"""Design file of a speed grade, from design.json with the grade's clock period."""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIODS_NS = {"1000": 1.0}


def grade_design(grade):
    # Replace the figures in the text, so that the file keeps design.json's layout line for line
    text = (ROOT / "design.json").read_text()
    period = f"{PERIODS_NS[grade]:.3f}"
    text, count = re.subn(r'("(?:period|target)_ns": )[0-9.]+', rf"\g<1>{period}", text)
    clocks = json.loads(text)["clocks"]
    if count != 2 * len(clocks) or any(clock["period_ns"] != PERIODS_NS[grade] for clock in clocks):
        sys.exit(f"grade design: design.json's clocks are not one line each of period_ns and target_ns")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grade", choices=sorted(PERIODS_NS))
    parser.add_argument("--check", action="store_true", help="fail if the committed file differs")
    parser.add_argument("--file", help="design file of the grade, default design_GRADE.json")
    args = parser.parse_args()
    path = Path(args.file) if args.file else ROOT / f"design_{args.grade}.json"
    text = grade_design(args.grade)
    if args.check:
        if not path.exists() or path.read_text() != text:
            print(f"grade design: {path.name} differs from design.json with {PERIODS_NS[args.grade]} ns, "
                  f"run scripts/grade_design.py {args.grade}")
            return 1
        print(f"grade design: {path.name} is design.json at {PERIODS_NS[args.grade]} ns")
        return 0
    path.write_text(text)
    print(f"grade design: wrote {path.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
