#!/usr/bin/env python3
"""Static IR drop of slice and top added per rail (VDD, VSS), from each level's sign-off report, at most 3% per rail."""

import json
import re
import sys

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
LEVELS = ("ege_slice", "ege_top")


class Unmeasured(Exception):
    pass


def drops(level, path):
    """Worst drop of each rail in percent, as the report's ir items give it."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        raise Unmeasured(f"missing {level} sign-off report {path}")
    except (OSError, ValueError) as error:
        raise Unmeasured(f"cannot read {level} sign-off report {path}: {error}")
    if report.get("top") != level:
        raise Unmeasured(f"{path} is a report of {report.get('top')!r}, not {level}")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise Unmeasured(f"no ir check in {path} (verdict {report.get('verdict')})")
    items = {item.get("name"): item for item in ir.get("items", [])}
    found = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Unmeasured(f"missing {rail} in the ir check of {level} ({path})")
        # An item in error carries the reason that it was not measured.
        if item.get("status") not in ("pass", "fail"):
            raise Unmeasured(f"{rail} of {level} was not measured: {item.get('text')}")
        match = re.match(r"\s*([0-9.]+(?:e[+-]?[0-9]+)?) %", item.get("text", ""))
        if not match:
            raise Unmeasured(f"no figure in {rail} of {level}: {item.get('text')!r}")
        found[rail] = float(match.group(1))
    return found


def main():
    if len(sys.argv) != 3:
        print("IR_SUM FAIL usage: check_ir_sum.py SLICE_REPORT TOP_REPORT")
        return 1

    levels = {}
    problems = []
    for level, path in zip(LEVELS, sys.argv[1:]):
        try:
            levels[level] = drops(level, path)
        except Unmeasured as problem:
            problems.append(str(problem))
    if problems:
        print(f"IR_SUM FAIL {'; '.join(problems)}")
        return 1

    words = []
    over = False
    for rail in RAILS:
        slice_pct = levels["ege_slice"][rail]
        top_pct = levels["ege_top"][rail]
        total = slice_pct + top_pct
        over |= total > LIMIT_PCT
        words.append(f"{rail} {slice_pct:.2f} + {top_pct:.2f} = {total:.2f}%")
    result = f"{', '.join(words)} (slice + top, at most {LIMIT_PCT:g}% per rail)"
    print(f"IR_SUM {'FAIL' if over else 'PASS'} {result}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
