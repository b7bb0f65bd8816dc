#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

ORIENT_OK = {"N", "FN"}  # R0 and MY in DEF terms


def read_settings(config, platform):
    script = (
        f"set ::env(PLATFORM_DIR) {{{platform}}}\n"
        f"source {{{config}}}\n"
        "foreach name [lsort [array names ::env]] {\n"
        "  puts \"$name\\x1f$::env($name)\\x1e\"\n"
        "}\n"
    )
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for record in out.split("\x1e"):
        if "\x1f" in record:
            name, value = record.strip("\n").split("\x1f", 1)
            settings[name] = value
    return settings


def tcl_list(text):
    return text.split()


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pin = None
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in row.groups())
        rows.append((x / units, y / units, (x + nx * sx) / units, (y + max(ny, 1) * max(sy, 0)) / units))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1].replace("\\", "")] = {
            "master": words[2],
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pins[words[1]] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


class Check:
    def __init__(self):
        self.failed = 0

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def area_of(macros, master):
    width, height = macros[master]["size"]
    return width * height


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_utilization(check, settings, macros, start):
    x0, y0, x1, y1 = core_box(start)
    partition = settings.get("PARTITION_MASTER")
    used = 0.0
    if partition:
        # the top: its own cells and memories over the core above the partitions
        y0 = max(c["location"][1] + macros[partition]["size"][1]
                 for c in start["components"].values() if c["master"] == partition)
        margin = float(settings["CORE_MARGIN"])
        x0, x1 = start["die"][0] + margin, start["die"][2] - margin
    for component in start["components"].values():
        if component["master"] != partition:
            used += area_of(macros, component["master"])
    util = 100.0 * used / ((x1 - x0) * (y1 - y0))
    target = float(settings["CORE_UTILIZATION"])
    check.rule("utilization", abs(util - target) <= 1.0, f"{util:.1f}% at start, target {target:.0f} +-1")


def band_box(settings, placed):
    band = float(settings.get("PARTITION_PORT_BAND", "0"))
    if band <= 0 or "BAND_PORTS" not in settings:
        return None
    y0 = placed["die"][1] + float(settings["CORE_MARGIN"])
    return (y0, y0 + band)


def check_halos(check, settings, macros, placed):
    halo = float(settings["MACRO_HALO"])
    band = band_box(settings, placed)
    blocks = []
    for name, component in placed["components"].items():
        if macros[component["master"]]["class"].startswith("BLOCK"):
            x, y = component["location"]
            width, height = macros[component["master"]]["size"]
            blocks.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
    intruders = []
    for name, component in placed["components"].items():
        info = macros[component["master"]]
        if info["class"].startswith("BLOCK") or component["location"] is None:
            continue
        x, y = component["location"]
        width, height = info["size"]
        # the port band lies in the partitions' halo by design
        if band and y >= band[0] - 1e-6 and y + height <= band[1] + 1e-6:
            continue
        for block in blocks:
            if x < block[3] - 1e-6 and x + width > block[1] + 1e-6 and y < block[4] - 1e-6 and y + height > block[2] + 1e-6:
                intruders.append(f"{name} in the halo of {block[0]}")
    check.rule("halos", not intruders, f"{len(intruders)} cells within {halo} um of a macro" +
               (f", first {intruders[0]}" if intruders else ""))


def check_band(check, settings, macros, placed):
    band = band_box(settings, placed)
    if not band:
        return
    patterns = [re.compile(p.replace("*", ".*")) for p in tcl_list(settings["BAND_PORTS"])]
    buffer_master = settings["BAND_BUFFER"]
    pins = placed["pins"]
    buffers = set()
    faults = []
    ports = [name for name in pins if any(p.fullmatch(name) for p in patterns)]
    for name in ports:
        loads = [c for n, c in placed["nets"].items() if ("PIN", name) in c]
        others = [c for c in (loads[0] if len(loads) == 1 else []) if c[0] != "PIN"]
        if len(others) != 1 or placed["components"][others[0][0]]["master"] != buffer_master:
            faults.append(f"{name} does not drive one {buffer_master}")
            continue
        inst = others[0][0]
        buffers.add(inst)
        x, y = placed["components"][inst]["location"]
        width, height = macros[buffer_master]["size"]
        column = pins[name]["location"][0]
        if not (band[0] - 1e-6 <= y and y + height <= band[1] + 1e-6) or abs(x + width / 2 - column) > 0.054 + 1e-6:
            faults.append(f"{inst} at ({x:.3f}, {y:.3f}) off the band column {column:.3f} of {name}")
    tap = settings.get("TAP_CELL_NAME", "")
    for inst, component in placed["components"].items():
        location = component["location"]
        if location is None or inst in buffers or component["master"] == tap:
            continue
        height = macros[component["master"]]["size"][1]
        if location[1] < band[1] - 1e-6 and location[1] + height > band[0] + 1e-6:
            faults.append(f"{inst} ({component['master']}) in the band")
    check.rule("port band", not faults, f"{len(ports)} ports, {len(buffers)} buffers found" +
               (f", {len(faults)} faults, first {faults[:3]}" if faults else ""))


def check_macros(check, macros, placed):
    wrong = []
    count = 0
    for name, component in placed["components"].items():
        if macros[component["master"]]["class"].startswith("BLOCK"):
            count += 1
            if component["orient"] not in ORIENT_OK:
                wrong.append(f"{name} {component['orient']}")
    check.rule("macro orientation", not wrong,
               f"{count} macros" + (f", not in R0 or MY: {wrong}" if wrong else ", all in R0 or MY"))


def edge_of(die, location):
    x, y = location
    distances = {"bottom": y - die[1], "top": die[3] - y, "left": x - die[0], "right": die[2] - x}
    return min(distances, key=distances.get)


def bus_bits(bus, width, slice_index):
    return [f"{bus}[{bit}]" for bit in range(slice_index * width, (slice_index + 1) * width)]


def check_pins(check, settings, placed):
    die = placed["die"]
    pins = placed["pins"]
    misplaced = []

    def expect(name, edge, low=None, high=None):
        pin = pins.get(name)
        if pin is None or pin["location"] is None:
            misplaced.append(f"{name} missing")
            return
        along = pin["location"][0] if edge in ("top", "bottom") else pin["location"][1]
        if edge_of(die, pin["location"]) != edge or (low is not None and not low <= along <= high):
            misplaced.append(f"{name} at {pin['location']}")

    width = die[2] - die[0]
    signal = [n for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")]
    if "LANES" in settings:
        lanes = int(settings["LANES"])
        placed_names = set()
        for edge, key in (("bottom", "SOUTH_LANE_BUSES"), ("top", "NORTH_LANE_BUSES")):
            buses = tcl_list(settings[key])
            for lane in range(lanes):
                for bus, bits in zip(buses[::2], buses[1::2]):
                    for name in bus_bits(bus, int(bits), lane):
                        expect(name, edge, lane * width / lanes, (lane + 1) * width / lanes)
                        placed_names.add(name)
        for edge, key in (("bottom", "SOUTH_CENTRE_PINS"), ("top", "NORTH_CENTRE_PINS")):
            for name in tcl_list(settings[key]):
                expect(name, edge, width / 2 - 1.5, width / 2 + 1.5)
                placed_names.add(name)
        for name in signal:
            if name not in placed_names:
                expect(name, "top")
    else:
        quads = int(settings["TOP_PARTITIONS"])
        origins = sorted(c["location"][0] for c in placed["components"].values()
                         if c["master"] == settings["PARTITION_MASTER"])
        pitch = origins[1] - origins[0] if len(origins) > 1 else width
        for name in signal:
            serdes = re.match(r"(pipe_rx_\w+|rxq_clk|rxq_rst_n)_(\d+)", name)
            payload = re.match(r"rec_payload\[(\d+)\]", name)
            if serdes:
                x = origins[int(serdes.group(2))]
                expect(name, "bottom", x, x + pitch)
            elif payload:
                x = origins[int(payload.group(1)) // 128]
                expect(name, "top", x - 1.0, x + pitch + 1.0)
            elif any(re.fullmatch(p.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)
                     for p in tcl_list(settings["WEST_PINS"])):
                expect(name, "left")
            elif any(re.fullmatch(p.replace("*", ".*"), name) for p in tcl_list(settings["NORTH_CENTRE_PINS"])):
                span = float(settings["NORTH_CENTRE_SPAN"])
                expect(name, "top", width / 2 - span / 2 - 1.0, width / 2 + span / 2 + 1.0)
        check.rule("partitions", len(origins) == quads, f"{len(origins)} partitions, {quads} planned")
    check.rule("pin sides", not misplaced, f"{len(signal)} signal pins" +
               (f", {len(misplaced)} misplaced, first {misplaced[:3]}" if misplaced else ""))


def check_layers(check, settings, limits, placed):
    layers = [f"M{i}" for i in range(1, 10)]
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    # both levels leave M1 to the cells' pins and start signal wires on M2
    low = "M2"
    check.rule("routing layers", settings["MIN_ROUTING_LAYER"] == low and settings["MAX_ROUTING_LAYER"] == top,
               f"{settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']}, planned {low}-{top}")
    high = [n for n, p in placed["pins"].items()
            if p["use"] not in ("POWER", "GROUND") and p["layer"] and layers.index(p["layer"]) > layers.index(top)]
    check.rule("pin layers", not high, f"signal pins up to {top}" + (f", above it: {high[:3]}" if high else ""))
    supply_pins = {p["layer"] for p in placed["pins"].values() if p["use"] in ("POWER", "GROUND") and p["layer"]}
    if supply_pins:
        check.rule("supply pins", supply_pins <= {supply}, f"on {sorted(supply_pins)}, planned {supply}")


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.macros[self.master(inst)]["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def reaches(self, net, target):
        nets = [net]
        for _ in range(8):
            following = []
            for current in nets:
                for inst, pin in self.design["nets"].get(current, []):
                    if (inst, pin) == target:
                        return True
                    if inst != "PIN" and pin == "A" and self.master(inst).startswith(("BUF", "INV", "HB")):
                        following.append(self.net_of.get((inst, "Y")))
            nets = [n for n in following if n]
        return False

    def next_in_chain(self, net, scan_out, scan_masters, lockup):
        # the chain's next scan input, lockup latch or output port, through the
        # buffers and inverters that repair may have put into a chain net
        nets = [net]
        for _ in range(8):
            following = []
            for current in nets:
                for inst, pin in self.design["nets"].get(current, []):
                    if inst == "PIN" and pin == scan_out:
                        return (inst, pin)
                    if inst == "PIN":
                        continue
                    master = self.master(inst)
                    if (pin == "SI" and master in scan_masters) or (pin == "D" and master == lockup):
                        return (inst, pin)
                    if pin == "A" and master.startswith(("BUF", "INV", "HB")):
                        following.append(self.net_of.get((inst, "Y")))
            nets = [n for n in following if n]
            if not nets:
                return None
        return None

    def clock_root(self, inst, pin="CLK"):
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver[1] if driver else net
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.net_of.get((driver[0], "CLK"))
            elif master.startswith(("BUF", "CKINV", "INV", "HB")):
                net = self.net_of.get((driver[0], "A"))
            else:
                return driver[0]
        return net


def check_scan(check, settings, macros, placed):
    netlist = Netlist(placed, macros)
    scan_masters = set(tcl_list(settings["SCAN_FLOP_MAP"])[1::2])
    lockup = settings["SCAN_LOCKUP_CELL"]
    chains = int(settings["SCAN_CHAINS"])
    partition = settings.get("PARTITION_MASTER")
    problems = []
    lengths = []
    lockups = 0
    for chain in range(chains):
        if partition:
            per = int(settings["PARTITION_SCAN_CHAINS"])
            inst = f"{settings['PARTITION_INSTANCE']}{chain // per}"
            net = netlist.net_of.get((inst, f"scan_out[{chain % per}]"))
            if not netlist.reaches(f"scan_in[{chain}]", (inst, f"scan_in[{chain % per}]")):
                problems.append(f"scan_in[{chain}] does not reach {inst}")
            previous = ("partition", inst)
        else:
            net = f"scan_in[{chain}]"
            previous = ("port", None)
        length = 0
        ended = False
        while net is not None:
            found = netlist.next_in_chain(net, f"scan_out[{chain}]", scan_masters, lockup)
            if found is None:
                break
            inst, pin = found
            if inst == "PIN":
                ended = True
                break
            if pin == "D":
                lockups += 1
                previous = ("lockup", inst)
                net = netlist.net_of.get((inst, "Q"))
                continue
            root = netlist.clock_root(inst)
            if previous[0] == "partition":
                problems.append(f"chain {chain} enters {inst} from the partition without a lockup latch")
            elif previous[0] == "flop" and netlist.clock_root(previous[1]) != root:
                problems.append(f"chain {chain} passes from {previous[1]} to {inst} across clock trees without a lockup latch")
            previous = ("flop", inst)
            length += 1
            net = netlist.net_of.get((inst, "QN"))
        if not ended:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    check.rule("scan chains", not problems,
               f"{chains} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, "
               f"{lockups} lockup latches" + (f"; {len(problems)} faults, first {problems[:2]}" if problems else ""))
    unchained = [n for n, c in placed["components"].items()
                 if c["master"] in scan_masters and (n, "SI") not in netlist.net_of]
    check.rule("scan inputs", not unchained, f"{len(unchained)} scan flops with an open scan input")


def main():
    parser = argparse.ArgumentParser(description="hold a placed level to its floorplan and scan plan")
    parser.add_argument("--config")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--start")
    parser.add_argument("--placed")
    parser.add_argument("--limits")
    parser.add_argument("--case", help="a folder with config.tcl, limits.toml, cells.lef, start.def and placed.def")
    args = parser.parse_args()

    lefs = [lef for lef in args.lef if lef]
    if args.case:
        args.config = os.path.join(args.case, "config.tcl")
        args.limits = os.path.join(args.case, "limits.toml")
        args.start = os.path.join(args.case, "start.def")
        args.placed = os.path.join(args.case, "placed.def")
        lefs.append(os.path.join(args.case, "cells.lef"))
    else:
        lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "fakeregfile_*.lef")))
    settings = read_settings(args.config, args.platform)
    if not args.limits:
        level = os.path.splitext(os.path.basename(args.config))[0]
        args.limits = os.path.join("signoff", f"{level}.limits.toml")
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    macros = read_lefs(lefs)
    start = read_def(args.start)
    placed = read_def(args.placed)

    check = Check()
    check_utilization(check, settings, macros, start)
    check_halos(check, settings, macros, placed)
    check_band(check, settings, macros, placed)
    check_macros(check, macros, placed)
    check_pins(check, settings, placed)
    check_layers(check, settings, limits, placed)
    check_scan(check, settings, macros, placed)
    print(f"{'FAILED' if check.failed else 'PASSED'}: {check.failed} rules failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
