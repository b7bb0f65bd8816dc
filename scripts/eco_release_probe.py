#!/usr/bin/env python3
"""Where the stops of the eidle run's join phase fall against each joining lane's release.

  eco_release_probe.py instrument FILE   add a print of every read-state change to a copy of
                                         osf_elastic_read.sv (never to rtl/)
  eco_release_probe.py report LOG        tabulate, for each lane of quad 3, the core cycle after
                                         its release in which its read side saw the write side
                                         stopped, and fail unless the bench passed and stops 0,
                                         1, 2 and 3 cycles after a release were all reached

A stop that the read side already sees in the cycle of the release counts as 0 cycles after
it. The printed state numbers are those of lane_state_t in osf_elastic_read.sv.
"""
import re
import sys

PARKED, IN_STEP, DRAIN = 2, 3, 4
NEEDED = (0, 1, 2, 3)
QUAD = 3

PROBE = """
  // release probe (scratch copy only): every change of the read state, with its cycle
  longint probe_cycle = 0;
  always_ff @(posedge clk) begin
    probe_cycle <= probe_cycle + 1;
    if (state_next != state)
      $display("PROBE %m cycle %0d state %0d -> %0d stopped_sync %0d", probe_cycle, state, state_next,
               stopped_sync);
  end
endmodule
"""

LINE = re.compile(r"PROBE \S*u_quad(\d)\.g_lane\[(\d)\]\.u_read cycle (\d+) state (\d) -> (\d) stopped_sync ([01])$")


def instrument(path):
    text = open(path).read()
    end = text.rfind("endmodule")
    if end < 0 or "state_next" not in text or "stopped_sync" not in text:
        sys.exit(f"eco_release_probe: {path} is not the read side")
    with open(path, "w") as out:
        out.write(text[:end] + PROBE.lstrip("\n") + text[end + len("endmodule"):])


def report(path):
    lines = open(path).read().splitlines()
    if "BENCH PASS" not in lines:
        sys.exit(f"FAIL eco_release_probe: {path} has no BENCH PASS line")
    released = {}
    offsets = {lane: [] for lane in range(4 * QUAD, 4 * QUAD + 4)}
    parsed = 0
    for line in lines:
        if not line.startswith("PROBE"):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL eco_release_probe: unparsed line: {line}")
        parsed += 1
        quad, pos, cycle, old, new, stopped = map(int, match.groups())
        if quad != QUAD:
            continue
        lane = 4 * quad + pos
        if old == PARKED and new == IN_STEP:
            released[lane] = (cycle, stopped)
        elif old == IN_STEP and lane in released:
            cycle0, stopped0 = released.pop(lane)
            if new == DRAIN:
                offsets[lane].append(0 if stopped0 else cycle - cycle0)
        elif old != PARKED:
            released.pop(lane, None)
    if parsed == 0:
        sys.exit(f"FAIL eco_release_probe: {path} has no probe lines")
    print("lane  cycles from release to a seen stop, per drain after a release")
    for lane, values in offsets.items():
        print(f"{lane:4d}  {' '.join(str(v) for v in values) or '-'}")
    reached = {v for values in offsets.values() for v in values}
    missing = [v for v in NEEDED if v not in reached]
    if missing:
        sys.exit(f"FAIL eco_release_probe: no stop {', '.join(map(str, missing))} cycles after a release")
    print(f"PASS eco_release_probe: stops {', '.join(map(str, NEEDED))} cycles after a release reached")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("instrument", "report"):
        sys.exit(__doc__)
    (instrument if sys.argv[1] == "instrument" else report)(sys.argv[2])
