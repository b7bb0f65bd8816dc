#!/usr/bin/env python3
# Synthesis keeps every register, but flattens its name into the instance
# (g_lane[1].u_read.rptr[0]$_SDFF_PP0_) and leaves its output net unnamed, so
# the power tool matches nothing but the ports of an RTL dump. This writes the
# dump again with the netlist's ports and output pins as its signals.

import argparse
import re
import sys

SUFFIX = re.compile(r"\$_\w+_$")
LAST = re.compile(r"^([A-Za-z_][\w$]*)((?:\[\d+\])*)$")
INDEX = re.compile(r"\[(\d+)\]")


def vcd_code(number):
    chars = []
    while True:
        chars.append(chr(33 + number % 94))
        number //= 94
        if number == 0:
            return "".join(chars)


def read_header(stream):
    variables = {}
    scope = []
    timescale = []
    in_timescale = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if in_timescale or words[0] == "$timescale":
            timescale.extend(word for word in words if word not in ("$timescale", "$end"))
            in_timescale = "$end" not in words
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            variables[(".".join(scope), name)] = (code, width, msb, lsb)
        elif words[0] == "$enddefinitions":
            return variables, " ".join(timescale)
    raise SystemExit("map_activity: no $enddefinitions in the dump")


def bit_of(variable, bit):
    code, width, msb, lsb = variable
    if msb >= lsb and lsb <= bit <= msb:
        return code, width, msb - bit
    if msb < lsb and msb <= bit <= lsb:
        return code, width, bit - msb
    return None


def find(variables, scope, name, bits):
    # the last indices select a bit, the ones before may name an array element
    for split in range(len(bits), -1, -1):
        variable = variables.get((scope, name + "".join(f"[{b}]" for b in bits[:split])))
        rest = bits[split:]
        if variable is None or len(rest) > 1:
            continue
        if not rest:
            return (variable[0], variable[1], 0) if variable[1] == 1 else None
        return bit_of(variable, int(rest[0]))
    return None


def split_name(text):
    match = LAST.match(text)
    if not match:
        return None, []
    return match.group(1), INDEX.findall(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the level in the dump, dot-separated")
    parser.add_argument("--pins", required=True, help="lines 'port NAME' and 'pin INSTANCE PIN SEQUENTIAL'")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.vcd) as stream:
        variables, timescale = read_header(stream)
        scopes = {scope for scope, _ in variables}

        targets = []
        counts = {"port": [0, 0], "register": [0, 0], "cell": [0, 0]}
        with open(args.pins) as pins:
            for line in pins:
                words = line.split()
                if not words:
                    continue
                if words[0] == "port":
                    port = words[1].replace("\\", "")
                    kind, label, scope, text, invert = "port", port, args.scope, port, False
                elif words[0] == "pin":
                    instance, pin, sequential = words[1].replace("\\", ""), words[2], words[3] == "1"
                    path = SUFFIX.sub("", instance)
                    label = f"{instance}/{pin}"
                    if f"{args.scope}.{path}" in scopes:
                        kind, scope, text, invert = "cell", f"{args.scope}.{path}", pin, False
                    elif sequential:
                        head, _, text = path.rpartition(".")
                        kind = "register"
                        scope = f"{args.scope}.{head}" if head else args.scope
                        invert = pin.endswith("N")
                    else:
                        continue
                else:
                    raise SystemExit(f"map_activity: unread line in {args.pins}: {line.rstrip()}")
                counts[kind][1] += 1
                name, bits = split_name(text)
                found = find(variables, scope, name, bits) if name else None
                if found is None:
                    continue
                counts[kind][0] += 1
                targets.append((label, found, invert))

    by_code = {}
    for index, (_, (code, width, position), invert) in enumerate(targets):
        by_code.setdefault(code, []).append((index, width, position, invert))
    state = ["x"] * len(targets)
    codes = [vcd_code(index) for index in range(len(targets))]

    with open(args.vcd) as stream, open(args.output, "w") as output:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
        output.write(f"$timescale {timescale} $end\n$scope module design $end\n")
        for (label, _, _), code in zip(targets, codes):
            output.write(f"$var wire 1 {code} {label} $end\n")
        output.write("$upscope $end\n$enddefinitions $end\n")

        time_line = None
        for line in stream:
            first = line[:1]
            if first == "#":
                time_line = line
                continue
            if first == "b":
                value, _, code = line[1:].rstrip().partition(" ")
            elif first in "01xzXZ":
                value, code = first, line[1:].rstrip()
            else:
                continue
            entries = by_code.get(code)
            if not entries:
                continue
            changes = []
            for index, width, position, invert in entries:
                if len(value) < width:
                    pad = value[0] if value[0] in "xzXZ" else "0"
                    value = pad * (width - len(value)) + value
                bit = value[position].lower()
                if invert and bit in "01":
                    bit = "1" if bit == "0" else "0"
                if bit != state[index]:
                    state[index] = bit
                    changes.append(f"{bit}{codes[index]}\n")
            if changes:
                if time_line is not None:
                    output.write(time_line)
                    time_line = None
                output.writelines(changes)

    for kind, (found, total) in counts.items():
        print(f"map_activity: {kind} pins {found} of {total}")
    if not targets:
        sys.exit(f"map_activity: no signal of {args.scope} in {args.vcd}")


if __name__ == "__main__":
    main()
