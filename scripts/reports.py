#!/usr/bin/env python3
import argparse
import os
import sys


def read(path):
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        return stream.read().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the logs of make reports, and its text files")
    parser.add_argument("--power", required=True, help="the block's power folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True, help="the partition's design name")
    parser.add_argument("--partitions", nargs="+", required=True, help="its instances in the top")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="the commit and the databases that the reports read")
    args = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)

    def status_of(name):
        status = read(os.path.join(args.folder, f"{name}.status"))
        if status is None:
            fail(f"{name}: did not run")
        elif status != ["0"]:
            fail(f"{name}: ended with status {' '.join(status)}, see {args.folder}/{name}.log")

    # hold cells of each level
    hold = [f"run: {args.run}"]
    for level in args.levels:
        status_of(f"hold_{level}")
        lines = read(os.path.join(args.folder, f"hold_{level}.log")) or []
        kept = [line for line in lines if line.startswith(("hold ", "PASS", "FAIL", "Error"))]
        hold.append(f"{level}:")
        hold.extend(kept)
        for corner in args.corners:
            if not any(line.split()[:3] == ["hold", corner, "total"] for line in kept):
                fail(f"hold {level} {corner}: no hold table")
            if not any(line.startswith(f"PASS hold_area {corner}:") for line in kept):
                fail(f"hold {level} {corner}: no passing hold_area line")

    # power of each level, the block and the top's breakdown
    power = [f"run: {args.run}"]
    status_of("power_block")
    block = read(os.path.join(args.power, "power_block.txt"))
    if block is None:
        fail(f"power: no block sum in {args.power}")
        block = []
    power.append("block:")
    power.extend(block)
    for corner in args.corners:
        if not any(line.startswith(f"POWER block {corner}:") and line.endswith("PASS") for line in block):
            fail(f"power block {corner}: no passing sum")

    for level in [args.top] + args.partitions:
        table = read(os.path.join(args.power, level, "power.txt"))
        breakdown = read(os.path.join(args.power, level, "breakdown.txt"))
        if table is None or breakdown is None:
            fail(f"power {level}: no table or breakdown in {args.power}/{level}")
            continue
        power.append(f"{level}:")
        power.extend(table)
        if level == args.top:
            power.extend(line for line in breakdown if line)
        else:
            power.extend(line for line in breakdown if line.startswith(("PASS", "FAULT")))
        for corner in args.corners:
            for kind in ("idle", "load"):
                design = args.top if level == args.top else args.partition
                if not any(line.startswith(f"PASS breakdown {design} {corner} {kind}:") for line in breakdown):
                    fail(f"power {level} {corner} {kind}: no passing breakdown")

    for name, lines in (("hold", hold), ("power", power)):
        with open(os.path.join(args.folder, f"{name}.txt"), "w") as stream:
            stream.write("\n".join(lines) + "\n")

    for text in failures:
        print(f"FAIL reports: {text}")
    if failures:
        sys.exit(1)
    print(f"PASS reports: hold and power of {', '.join(args.levels)} and the block at {', '.join(args.corners)}, "
          f"in {args.folder}/hold.txt and {args.folder}/power.txt")


if __name__ == "__main__":
    main()
