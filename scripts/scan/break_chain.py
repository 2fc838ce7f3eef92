#!/usr/bin/env python3
"""Copy of a netlist with one scan chain stuck: the middle flop of the chain gets SE and D tied low."""

import argparse
import re
import sys
from pathlib import Path

from chains import trace_level


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="the broken copy of the first netlist")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules, chains = trace_level(arguments.netlists, arguments.liberty, arguments.top)
    _, _, own, error = chains[arguments.chain]
    if error or not own:
        sys.exit(f"chain {arguments.chain} of {arguments.top} has no flop of its own to break: {error}")
    victim = own[len(own) // 2]
    start, end = modules[arguments.top].instances[victim][2]

    text = Path(arguments.netlists[0]).read_text()
    statement = text[start:end]
    for pin in ("SE", "D"):
        statement, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", statement)
        if count != 1:
            sys.exit(f"{victim} has {count} connections of {pin}")
    Path(arguments.out).write_text(text[:start] + statement + text[end:])
    print(f"chain {arguments.chain}: {victim} ({own.index(victim) + 1} of {len(own)}) has SE and D tied low")


if __name__ == "__main__":
    main()
