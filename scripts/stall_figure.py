#!/usr/bin/env python3
# Stall figures of the workload run

import argparse
import re
import sys
from pathlib import Path

# A pass is 9,216 beats and a codeword read 144 beats, so any stall shows
LIMITS = {"det_pass_cycles": 9216, "dec_read_cycles": 144}


def main():
    parser = argparse.ArgumentParser(description="Hold the workload run's pass and read cycles to their stall-free counts")
    parser.add_argument("log", help="log of the testbench's workload run")
    args = parser.parse_args()

    path = Path(args.log)
    if not path.is_file():
        print(f"STALL FIGURE FAIL: no workload log at {path}")
        return 1
    print(f"stall figure: reading {path}")

    values = {}
    unreadable = set()
    failures = 0
    lines = path.read_text(errors="replace").splitlines()
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    print(f"stall figure: the run ended with {verdicts[-1] if verdicts else 'no bench verdict'}")
    for number, line in enumerate(lines, start=1):
        if not line.startswith("FIGURE "):
            continue
        words = line.split()
        if len(words) < 2 or words[1] not in LIMITS:
            continue
        name = words[1]
        if len(words) != 3 or not re.fullmatch(r"\d+", words[2]):
            print(f"line {number}: unreadable figure: {line.strip()}")
            unreadable.add(name)
            continue
        if name in values:
            print(f"line {number}: {name} given twice")
            failures += 1
        values[name] = int(words[2])

    print(f"{'figure':<16} {'cycles':>7} {'limit':>7}  result")
    for name, limit in LIMITS.items():
        if name in unreadable or name not in values:
            reason = "unreadable" if name in unreadable else "missing"
            print(f"{name:<16} {'-':>7} {limit:>7}  FAIL {reason}")
            failures += 1
            continue
        result = "PASS" if values[name] <= limit else "FAIL"
        failures += result == "FAIL"
        print(f"{name:<16} {values[name]:>7} {limit:>7}  {result}")

    print(f"STALL FIGURE {'FAIL' if failures else 'PASS'}: {path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
