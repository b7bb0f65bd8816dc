#!/usr/bin/env python3
"""Generates the synchronizer MTBF figures of the specification from dff_metastability.sp."""

import argparse
import math
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KIT_NETLIST = Path("/opt/pdk/asap7/netlist/asap7sc7p5t_28_L.sp")
OSDI_MODEL = Path("/opt/pdk/asap7/models/osdi/bsimcmg.osdi")
CELL = "DFFHQNx1_ASAP7_75t_L"
DECK = Path(__file__).with_name("dff_metastability.sp")

SUPPLY = 0.63
PERIOD = 1.0e-9 / 1.0003
UNCERTAINTY = 30e-12
SECONDS_PER_YEAR = 365.25 * 24 * 3600
TARGET_YEARS = 1000.0


def extract_cell(work):
    # the kit's extracted netlist names devices M and gives W, which the model does not take
    logical = []
    for line in KIT_NETLIST.read_text().splitlines():
        if line.startswith("+") and logical:
            logical[-1] += " " + line[1:]
        else:
            logical.append(line)
    start = next(i for i, line in enumerate(logical)
                 if line.startswith("* Design:") and CELL in line)
    cell = []
    for line in logical[start:]:
        text = re.sub(r"\s\$.*", "", line).rstrip()
        if not text or text.startswith("*"):
            continue
        text = text.replace("%", "_")
        if text[0] in "Mm":
            text = "N" + text[1:]
            text = re.sub(r"\sW=\S+", "", text)
        cell.append(text)
        if text.lower().startswith(".ends") and any(
                c.lower().startswith(".subckt " + CELL.lower() + " ") for c in cell):
            break
    (work / "cell.sp").write_text("\n".join(cell) + "\n")
    (work / ".spiceinit").write_text("osdi %s\n" % OSDI_MODEL)


class Simulator:
    def __init__(self, work, jobs):
        self.work = work
        self.jobs = jobs
        self.deck = DECK.read_text()
        self.cores = sorted(os.sched_getaffinity(0))[:jobs]
        self.count = 0

    def run_one(self, offset, final, core):
        text = re.sub(r"^\.param offset=.*$", ".param offset=%.25e" % offset,
                      self.deck, flags=re.M)
        text = re.sub(r"^\.param final=.*$", ".param final=%d" % final, text, flags=re.M)
        name = "run_%d_%d.sp" % (core, final)
        (self.work / name).write_text(text)
        result = subprocess.run(["taskset", "-c", str(core), "ngspice", "-b", name],
                                cwd=self.work, capture_output=True, text=True,
                                env=dict(os.environ, OMP_NUM_THREADS="1"))
        tcq = re.search(r"^tcq\s*=\s*(\S+)", result.stdout, re.M)
        end = re.search(r"^qn_end\s*=\s*(\S+)", result.stdout, re.M)
        if end is None:
            raise RuntimeError("simulation failed at offset %.3e\n%s" % (offset, result.stdout[-2000:]))
        captured = (float(end.group(1)) < SUPPLY / 2) == (final == 1)
        delay = float(tcq.group(1)) if tcq and captured else None
        return captured, delay

    def run(self, offsets, final):
        with ThreadPoolExecutor(self.jobs) as pool:
            futures = [pool.submit(self.run_one, offset, final, self.cores[i % self.jobs])
                       for i, offset in enumerate(offsets)]
            results = [future.result() for future in futures]
        self.count += len(offsets)
        return results


def critical_offset(sim, final, low, high, resolution):
    # low does not capture, high captures; split into jobs+1 parts per round
    while high - low > resolution:
        points = [low + (high - low) * (i + 1) / (sim.jobs + 1) for i in range(sim.jobs)]
        results = sim.run(points, final)
        for point, (captured, _) in zip(points, results):
            if captured:
                high = point
                break
            low = point
    return low, high


def setup_offset(sim, final, low, high, limit, resolution):
    # smallest offset whose delay stays within limit
    while high - low > resolution:
        points = [low + (high - low) * (i + 1) / (sim.jobs + 1) for i in range(sim.jobs)]
        results = sim.run(points, final)
        for point, (captured, delay) in zip(points, results):
            if captured and delay <= limit:
                high = point
                break
            low = point
    return high


def fit_line(xs, ys):
    n = len(xs)
    mean_x = sum(xs) / n
    mean_y = sum(ys) / n
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    slope = sxy / sxx
    residual = max(abs(y - mean_y - slope * (x - mean_x)) for x, y in zip(xs, ys))
    return slope, mean_y - slope * mean_x, residual


def measure(sim, final, log):
    nominal = sim.run([100e-12], final)[0][1]
    ends = sim.run([-40e-12, 60e-12], final)
    if ends[0][0] or not ends[1][0]:
        raise RuntimeError("critical offset is not between -40 ps and 60 ps")
    low, high = critical_offset(sim, final, -40e-12, 60e-12, 1e-21)
    setup = setup_offset(sim, final, high, 100e-12, 1.1 * nominal, 0.01e-12)

    deltas = [10 ** (-20 + 0.25 * i) for i in range(37)]
    results = sim.run([high + delta for delta in deltas], final)
    points = [(delta, delay) for delta, (captured, delay) in zip(deltas, results) if captured]
    misses = [delta for delta, (captured, _) in zip(deltas, results) if not captured]

    # below ten times the largest offset that failed to capture, or 150 ps beyond nominal,
    # the simulator's own noise decides; the fit starts 50 ps beyond nominal
    floor = 10 * max(misses) if misses else 0.0
    region = []
    for delta, delay in reversed(points):
        if delay < nominal + 50e-12:
            continue
        if delta < floor or delay > nominal + 150e-12 or (region and delay <= region[-1][1]):
            break
        region.append((delta, delay))
    direction = "rising" if final == 1 else "falling"
    log.append("data %s: nominal clock-to-QN %.2f ps, setup (10%% push-out) %.2f ps, "
               "critical offset %.4f ps" % (direction, nominal * 1e12, setup * 1e12, high * 1e12))
    log.append("  offset above critical (s)   clock-to-QN (ps)")
    for delta, delay in points:
        log.append("  %.3e                   %.2f" % (delta, delay * 1e12))
    log.append("  failed to capture up to %.3e s above critical" % max(misses) if misses else
               "  captured at every offset above critical")
    if len(region) < 5:
        shallow = [(d, t) for d, t in points if d >= floor and t > nominal + 10e-12]
        slope, _, residual = fit_line([math.log(d) for d, _ in shallow], [t for _, t in shallow])
        log.append("  no steady region 50 ps beyond nominal above the noise; %d points from %.2f "
                   "to %.2f ps give a slope of %.3f ps, not used"
                   % (len(shallow), shallow[-1][1] * 1e12, shallow[0][1] * 1e12, -slope * 1e12))
        return dict(nominal=nominal, setup=setup, tau=None, t0=None)

    # the critical offset is known only to the noise, so it is fitted as well
    best = None
    smallest = min(d for d, _ in region)
    for k in range(-200, 201):
        shift = smallest * 0.9 * k / 200 if k < 0 else smallest * (10 ** (k / 40) - 1)
        slope, intercept, residual = fit_line([math.log(d + shift) for d, _ in region],
                                              [t for _, t in region])
        if best is None or residual < best[3]:
            best = (shift, slope, intercept, residual)
    shift, slope, intercept, residual = best
    tau = -slope

    # one-sided window of offsets whose delay exceeds nominal + t, both sides counted
    t0 = 2.0 * math.exp((intercept - nominal) / tau)

    log.append("  fit over %d points from %.2f to %.2f ps: tau %.3f ps, T_0 %.3f ps, "
               "critical offset moved by %.2e s, largest residual %.3f ps"
               % (len(region), region[0][1] * 1e12, region[-1][1] * 1e12, tau * 1e12,
                  t0 * 1e12, shift, residual * 1e12))
    return dict(nominal=nominal, setup=setup, tau=tau, t0=t0)


def crossings():
    # (name, count in one block, destination, transitions per second at the source)
    gray7 = [1e9 / 2 ** (k + 1) for k in range(6)] + [1e9 / 64]
    gray8 = [1e9 / 2 ** (k + 1) for k in range(7)] + [1e9 / 128]
    lanes, quads = 16, 4
    rows = []
    rows += [("write pointer bit %d" % k, lanes, "core", f) for k, f in enumerate(gray7)]
    rows += [("read pointer bit %d" % k, lanes, "rxq", f) for k, f in enumerate(gray7)]
    rows += [("read pointer catch-up count bit %d" % k, lanes, "rxq", f) for k, f in enumerate(gray7)]
    rows += [("word drop count bit %d" % k, lanes, "core", f) for k, f in enumerate(gray8)]
    rows += [("stopped", lanes, "core", 0.5e9),
             ("overflow", lanes, "core", 1.0e9),
             ("handshake A", lanes, "core", 0.25e9),
             ("handshake Q", lanes, "core", 0.25e9),
             ("handshake R", lanes, "rxq", 0.25e9),
             ("capture_on", quads, "rxq", 0.5e9),
             ("rxq reset release", quads, "rxq", 0.5e9),
             ("quad core reset release", quads, "core", 0.5e9),
             ("top core reset release", 1, "core", 0.5e9)]
    return rows


def block_mtbf(stages, tau, t0, nominal, setup, rows):
    resolution = (stages - 1) * (PERIOD - nominal - setup - UNCERTAINTY)
    rate = sum(count * f_data * t0 * (1 / PERIOD) * math.exp(-resolution / tau)
               for _, count, _, f_data in rows)
    return resolution, 1.0 / rate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="/var/cache/osf_build/doc/mtbf")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    extract_cell(work)
    sim = Simulator(work, min(args.jobs, 4))

    log = ["cell %s, SS model card, 0.63 V, 100 C" % CELL]
    measured = [measure(sim, 1, log), measure(sim, 0, log)]

    # the larger value of each constant is taken
    tau = max(m["tau"] for m in measured if m["tau"])
    t0 = max(m["t0"] for m in measured if m["t0"])
    nominal = max(m["nominal"] for m in measured)
    setup = max(m["setup"] for m in measured)
    log.append("taken for the block: tau %.3f ps, T_0 %.3f ps, t_co %.2f ps, t_su %.2f ps"
               % (tau * 1e12, t0 * 1e12, nominal * 1e12, setup * 1e12))

    rows = crossings()
    bits = sum(count for _, count, _, _ in rows)
    total_rate = sum(count * f for _, count, _, f in rows)
    log.append("synchronizer bits in one block: %d, sum of f_data %.2f GHz" % (bits, total_rate / 1e9))
    for stages in (2, 3):
        resolution, mtbf = block_mtbf(stages, tau, t0, nominal, setup, rows)
        log.append("STAGES %d: t_r %.1f ps, t_r/tau %.1f, block MTBF %.3e years"
                   % (stages, resolution * 1e12, resolution / tau, mtbf / SECONDS_PER_YEAR))
    bound_rows = [(name, count, dest, 1e9) for name, count, dest, _ in rows]
    resolution, mtbf = block_mtbf(2, tau, t0, nominal, setup, bound_rows)
    log.append("STAGES 2 with every bit at 1e9 transitions/s: block MTBF %.3e years"
               % (mtbf / SECONDS_PER_YEAR))

    # largest tau at which two stages would still reach the target, T_0 kept
    low, high = tau, 100e-12
    for _ in range(60):
        middle = (low + high) / 2
        if block_mtbf(2, middle, t0, nominal, setup, rows)[1] / SECONDS_PER_YEAR >= TARGET_YEARS:
            low = middle
        else:
            high = middle
    log.append("STAGES 2 reaches %d years up to tau %.2f ps" % (TARGET_YEARS, low * 1e12))

    chosen = next(s for s in (2, 3)
                  if block_mtbf(s, tau, t0, nominal, setup, rows)[1] / SECONDS_PER_YEAR >= TARGET_YEARS)
    log.append("smallest STAGES for %d years: %d" % (TARGET_YEARS, chosen))
    log.append("simulations run: %d" % sim.count)

    report = "\n".join(log) + "\n"
    (work / "synchronizer_mtbf.txt").write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
