#!/usr/bin/env python3
import argparse
import os
import sys

GROUPS = ("clock", "sequential", "combinational")
PARTS = ("internal", "switching", "leakage")
KINDS = (("idle", 2, 3), ("load", 4, 5))
FIXED_FIRST = ("clock_tree", "port_band", "port_buffers")
ZERO = (0.0, 0.0, 0.0)

# Rows are written to 1 nW and the level's figure to 0.1 uW from the tool's
# groups at five significant figures, so their sums agree within 0.5 uW.
TOLERANCE_MW = 0.0005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the level's power folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--units", nargs="*", default=[], help="the units named by RTL hierarchy, in their order")
    args = parser.parse_args()

    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAULT {text}")

    for corner in args.corners:
        result_path = os.path.join(args.folder, f"{corner}.result")
        breakdown_path = os.path.join(args.folder, f"{corner}.breakdown")
        if not os.path.exists(result_path) or not os.path.exists(breakdown_path):
            fault(f"{args.design} {corner}: no result or breakdown in {args.folder}")
            continue
        with open(result_path) as stream:
            result = stream.read().split()
        if len(result) < 6 or result[0] != args.design or result[1] != corner:
            fault(f"{args.design} {corner}: no complete result in {result_path}")
            continue

        units = {}
        tool = {}
        with open(breakdown_path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) == 7 and words[1] == "unit" and words[3] in GROUPS:
                    kind, _, unit, group = words[:4]
                    units.setdefault(kind, {})[(unit, group)] = [float(word) for word in words[4:]]
                elif len(words) == 6 and words[1] == "tool":
                    tool.setdefault(words[0], {})[words[2]] = [float(word) for word in words[3:]]
                else:
                    fault(f"{breakdown_path}:{number}: unread line: {line.rstrip()}")

        for kind, total_field, leakage_field in KINDS:
            label = f"{args.design} {corner} {kind}"
            if kind not in units or kind not in tool:
                fault(f"{label}: no breakdown in {breakdown_path}")
                continue
            rows = units[kind]
            names = {unit for unit, _ in rows}
            order = [unit for unit in FIXED_FIRST if unit in names] + [unit for unit in args.units if unit in names]
            order += sorted(names - set(order) - {"rest"}) + (["rest"] if "rest" in names else [])
            for unit in args.units:
                if unit not in names:
                    fault(f"{label}: unit {unit} has no cells")

            print(f"breakdown {label}, mW")
            print(f"{'unit':<16}" + "".join(f"{name:>14}" for name in GROUPS + PARTS + ("total",)))
            sums = {(group, part): 0.0 for group in GROUPS for part in PARTS}
            for unit in order:
                by_group = [sum(rows.get((unit, group), ZERO)) for group in GROUPS]
                by_part = [sum(rows.get((unit, group), ZERO)[index] for group in GROUPS) for index in range(len(PARTS))]
                for group in GROUPS:
                    for index, part in enumerate(PARTS):
                        sums[(group, part)] += rows.get((unit, group), ZERO)[index]
                print(f"{unit:<16}" + "".join(f"{value:14.3f}" for value in by_group + by_part + [sum(by_part)]))

            unit_groups = [sum(sums[(group, part)] for part in PARTS) for group in GROUPS]
            unit_parts = [sum(sums[(group, part)] for group in GROUPS) for part in PARTS]
            unit_total = sum(unit_parts)
            print(f"{'sum of units':<16}" + "".join(f"{value:14.3f}" for value in unit_groups + unit_parts + [unit_total]))

            # the units against the tool's groups, part by part
            missing = [group for group in GROUPS if group not in tool[kind]]
            if missing:
                fault(f"{label}: the tool's groups lack {', '.join(missing)}")
                continue
            pad = sum(tool[kind].get("pad", ZERO))
            if pad > TOLERANCE_MW:
                fault(f"{label}: {pad:.4f} mW in pads, which the breakdown has no unit for")
            tool_groups = [sum(tool[kind][group]) for group in GROUPS]
            tool_parts = [sum(tool[kind][group][index] for group in GROUPS) for index in range(len(PARTS))]
            print(f"{'power tool':<16}" + "".join(f"{value:14.3f}" for value in tool_groups + tool_parts
                                                    + [sum(tool_parts)]))
            worst = max(abs(sums[(group, part)] - tool[kind][group][index])
                        for group in GROUPS for index, part in enumerate(PARTS))

            level_total = float(result[total_field])
            level_leakage = float(result[leakage_field])
            total_error = abs(unit_total - level_total)
            leakage_error = abs(unit_parts[2] - level_leakage)
            ok = worst <= TOLERANCE_MW and total_error <= TOLERANCE_MW and leakage_error <= TOLERANCE_MW
            text = (f"units add to {unit_total:.4f} mW ({unit_parts[2]:.4f} leakage), the report gives "
                    f"{level_total:.4f} mW ({level_leakage:.4f}); worst group part off by {worst * 1e3:.3f} uW, "
                    f"limit {TOLERANCE_MW * 1e3:g} uW")
            if ok:
                print(f"PASS breakdown {label}: {text}")
            else:
                fault(f"breakdown {label}: {text}")
            print()

    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
