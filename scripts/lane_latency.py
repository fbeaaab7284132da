#!/usr/bin/env python3
import re
import sys

LIMIT = 16
PATTERN = re.compile(r"^lane_latency_max (\d+) cycles$")


def main():
    if len(sys.argv) != 2:
        print("usage: lane_latency.py BENCH_LOG")
        return 2

    try:
        with open(sys.argv[1]) as log:
            figures = [int(match[1]) for line in log if (match := PATTERN.match(line.strip()))]
    except OSError as error:
        print(f"FAIL lane latency: {error}")
        return 1

    if not figures:
        print(f"FAIL lane latency: no 'lane_latency_max N cycles' line in {sys.argv[1]}")
        return 1

    # a log may hold several runs, and the worst one counts
    worst = max(figures)
    if worst > LIMIT:
        print(f"FAIL lane latency: {worst} cycles, the limit is {LIMIT}")
        return 1
    print(f"pass lane latency: {worst} cycles, the limit is {LIMIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
