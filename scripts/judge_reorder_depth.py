#!/usr/bin/env python3
# Uncompressed reads must run at one sector per cycle while the read round trip stays under 4 ns per reorder
# entry. A miss is open where signoff/pending lists the key, and fails otherwise. The tolerance is the bench's
# own, since a window of whole entries can gain or lose one prefetch slot at its ends.
import argparse
import re
import sys

FULL_RATE = 1.0
TOLERANCE = 0.005
NS_PER_ENTRY = 4
ENTRIES = 64
KEY = "reorder_depth"

LINE = re.compile(r"^reorder depth: round trip (\d+) to (\d+) ns, prefetch (on|off), "
                  r"([0-9.]+) sectors per cycle, derived ([0-9.]+)$")


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--runs", type=int, required=True, help="rate lines the run must print")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    rates = []
    passed = False
    for log in args.logs:
        with open(log) as text:
            for line in text:
                line = line.rstrip("\n")
                if line == "BENCH PASS":
                    passed = True
                if not line.startswith("reorder depth:"):
                    continue
                match = LINE.match(line)
                if not match:
                    sys.exit(f"reorder depth: unreadable line: {line}")
                least, most, prefetch, measured, _ = match.groups()
                rates.append((int(least), int(most), prefetch, float(measured)))
    if not passed:
        sys.exit("reorder depth: the run did not pass")
    if len(rates) != args.runs:
        sys.exit(f"reorder depth: {len(rates)} rates found, {args.runs} expected")

    limit = NS_PER_ENTRY * ENTRIES
    misses = 0
    for least, most, prefetch, measured in rates:
        judged = most <= limit
        met = measured >= FULL_RATE - TOLERANCE
        verdict = "met" if met else "MISSED"
        if not judged:
            verdict = "not judged, over the round trip limit"
        elif not met:
            misses += 1
        print(f"reorder depth: {least} to {most} ns, prefetch {prefetch}, {measured:.3f} sectors per cycle "
              f"against full rate from {FULL_RATE - TOLERANCE:.3f}: {verdict}")

    if not misses:
        print("REORDER DEPTH PASS")
        return 0
    if KEY in pending_keys(args.pending):
        print(f"REORDER DEPTH OPEN: {misses} missed, listed in {args.pending} as {KEY}")
        return 0
    print(f"REORDER DEPTH FAIL: {misses} missed, and {args.pending} does not list {KEY}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
