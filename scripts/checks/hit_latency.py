#!/usr/bin/env python3
# Hit latency from the bench log

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Hold the bench's hit latency to its limit")
    parser.add_argument("log", help="log of tb/run.sh latency (build/.../latency.log)")
    parser.add_argument("--limit", type=int, required=True, help="most sclk cycles allowed")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL: no bench log: {error}")
        return 1

    # The run's verdict is its last line outside the model's messages, as tb/run.sh reads it
    verdicts = [line for line in lines if not line.startswith("- ")]
    verdict = verdicts[-1].strip() if verdicts else ""
    figures = [line for line in lines if line.startswith("FIGURE ")]
    for line in figures:
        print(line)

    problems = []
    if verdict != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        problems.append(f"the latency run did not pass (last line: '{verdict}')")
    values = []
    for line in figures:
        match = re.fullmatch(r"FIGURE hit_latency_cycles (\S+)", line.strip())
        if match:
            if not re.fullmatch(r"\d+", match.group(1)):
                problems.append(f"hit latency '{match.group(1)}' is not a cycle count")
            else:
                values.append(int(match.group(1)))
    if len(values) != 1:
        problems.append(f"expected one FIGURE hit_latency_cycles line, found {len(values)}")
    else:
        print(f"hit latency {values[0]} sclk cycles, limit {arguments.limit}")
        if values[0] > arguments.limit:
            problems.append(f"hit latency {values[0]} cycles, over {arguments.limit}")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print("PASS: hit latency")
    return 0


if __name__ == "__main__":
    sys.exit(main())
