#!/usr/bin/env python3
# Sums the power reports of the top and of each placed partition into the
# block's idle and full-load standard-cell power, per corner. The partitions
# are taken from the top's own database, so that a partition left out or read
# at another partition's scope is refused.

import argparse
import os
import sys

FIELDS = 16


def read_result(path):
    with open(path) as stream:
        words = stream.read().split()
    if len(words) != FIELDS:
        return None
    return {
        "design": words[0],
        "corner": words[1],
        "idle": float(words[2]),
        "load": float(words[4]),
        "ratio": float(words[8]),
        "verdict": words[11],
        "faults": int(words[12]),
        "scope": words[13],
        "stage": words[14],
        "database": words[15],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="one subfolder a level, named by its instance")
    parser.add_argument("--top", required=True, help="the top's design name and subfolder")
    parser.add_argument("--top-scope", required=True)
    parser.add_argument("--partition", required=True, help="the partition's design name")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("instances", nargs="+", help="the partition instances that were reported")
    args = parser.parse_args()

    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAULT {text}")

    # every level ended cleanly
    levels = [args.top] + args.instances
    for level in levels:
        status_file = os.path.join(args.folder, level, "status")
        if not os.path.exists(status_file):
            fault(f"{level}: its report did not run")
            continue
        with open(status_file) as stream:
            status = stream.read().strip()
        if status != "0":
            fault(f"{level}: its report ended with status {status}, see {args.folder}/{level}.log")

    # the partitions placed in the top
    macros_file = os.path.join(args.folder, args.top, "macros.txt")
    placed = []
    if os.path.exists(macros_file):
        with open(macros_file) as stream:
            for line in stream:
                words = line.split()
                if len(words) != 2:
                    fault(f"unread line in {macros_file}: {line.rstrip()}")
                elif words[1] == args.partition:
                    placed.append(words[0].replace("\\", ""))
        if not placed:
            fault(f"{args.top} places no {args.partition}")
    else:
        fault(f"no list of the top's macros in {macros_file}")
    for instance in placed:
        if instance not in args.instances:
            fault(f"{instance}: a partition of {args.top} with no report")
    for instance in args.instances:
        if placed and instance not in placed:
            fault(f"{instance}: reported, but {args.top} places no such partition")

    # each level's result, read at its own scope
    results = {}
    for level in levels:
        is_top = level == args.top
        design = args.top if is_top else args.partition
        scope = args.top_scope if is_top else f"{args.top_scope}.{level}"
        for corner in args.corners:
            path = os.path.join(args.folder, level, f"{corner}.result")
            result = read_result(path) if os.path.exists(path) else None
            if result is None:
                fault(f"{level} {corner}: no complete result in {path}")
                continue
            if result["design"] != design or result["corner"] != corner:
                fault(f"{level} {corner}: the result is of {result['design']} at {result['corner']}")
                continue
            if result["faults"] or result["verdict"] == "FAIL":
                fault(f"{level} {corner}: its report has {result['faults']} faults")
                continue
            if result["scope"] != scope:
                fault(f"{level} {corner}: activity read at {result['scope']}, not at {scope}")
                continue
            results[(level, corner)] = result

    for level in levels:
        result = next((results[(level, corner)] for corner in args.corners if (level, corner) in results), None)
        if result:
            print(f"{level}: database {result['database']}, {result['stage']}, activity at {result['scope']}")

    print(f"{'level':<9} {'corner':<6} {'idle_mW':>9} {'load_mW':>9} {'ratio_pct':>9}")
    verdicts = []
    for corner in args.corners:
        idle = 0.0
        load = 0.0
        complete = True
        for level in levels:
            result = results.get((level, corner))
            if result is None:
                complete = False
                continue
            idle += result["idle"]
            load += result["load"]
            print(f"{level:<9} {corner:<6} {result['idle']:9.3f} {result['load']:9.3f} {result['ratio']:9.2f}")
        if not complete or faults:
            verdicts.append(f"POWER block {corner}: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
            continue
        ratio = 100.0 * idle / load if load > 0 else 100.0
        verdict = "PASS" if ratio <= args.limit else "FAIL"
        print(f"{'block':<9} {corner:<6} {idle:9.3f} {load:9.3f} {ratio:9.2f}")
        verdicts.append(f"POWER block {corner}: idle {idle:.4f} mW, full load {load:.4f} mW, ratio {ratio:.2f}%, "
                        f"limit {args.limit:g}%: {verdict}")

    for line in verdicts:
        print(line)
    if faults or any(not line.endswith("PASS") for line in verdicts):
        sys.exit(1)


if __name__ == "__main__":
    main()
