#!/usr/bin/env bash
# full sign-off: both levels from the checkout to GDS, the sign-off command on
# each level, then the project's own checks; every step runs, and the summary
# line counts them
set -u
cd "$(dirname "$0")/.."

# make exports the settings of the level that it was called for: the
# sign-off command reads each mode with sign-off's own constraints, which
# hold the flip-flops' scan enables, and each step's make call sets the
# report and power settings again for its own level
unset SDC_USE SIGNOFF_MODE CORNER TARGETS REPORT_DB FLOORPLAN_LOG
unset $(compgen -e | grep -E '^(FLAT|POWER)_')

out=build/signoff_run
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  $((SECONDS - start)) s, see $out/$name.log"
  fi
  grep -E "^(PASS|FAIL|SIGNOFF|POWER|FAULT)" "$out/$name.log" | sed 's/^/      /' | head -n 40
}

# layouts
step build_osf_quad make LEVEL=osf_quad final views
step build_osf_top make LEVEL=osf_top final

# the sign-off command, one level at a time
step signoff_osf_quad signoff run signoff/osf_quad.toml --out build/signoff/osf_quad
step signoff_osf_top signoff run signoff/osf_top.toml --out build/signoff/osf_top

# the project's own checks of each level
for level in osf_quad osf_top; do
  step floorplan_$level make LEVEL=$level check
  step clock_$level make LEVEL=$level clock_report
  step hold_$level make LEVEL=$level hold_report
  step vt_$level make LEVEL=$level vt_report
  step scan_$level make LEVEL=$level scan_sim
  step xprop_$level make LEVEL=$level xprop_sim
done
step scan_timed_osf_quad make LEVEL=osf_quad scan_sim_timed
step flat_timing make flat_timing

# idle power is a target of the whole block, read on the routed top
step power_block make -j 3 power_block POWER_TOP_STAGE=routed

# per-corner reports of hold cells and power, and the hand-off views with
# each Liberty read back against its level
step reports make reports
step handoff make handoff_1.0
for level in osf_quad osf_top; do
  step readback_$level make LEVEL=$level liberty_readback
done

# release 1.1: the partition's ECO on the released layouts, sign-off of both
# levels' ECO configurations, and the same own checks on the new layouts
step build_eco make eco eco_synth
step signoff_osf_quad_eco signoff run signoff/osf_quad_eco.toml --out build/signoff/osf_quad_eco
step signoff_osf_top_eco signoff run signoff/osf_top_eco.toml --out build/signoff/osf_top_eco
step equivalence_eco make equivalence-eco
step top_unchanged_eco make eco_top_unchanged
for level in osf_quad osf_top; do
  step clock_${level}_eco make LEVEL=$level eco-clock_report
  step hold_${level}_eco make LEVEL=$level eco-hold_report
  step vt_${level}_eco make LEVEL=$level eco-vt_report
  step scan_${level}_eco make LEVEL=$level eco-scan_sim
  step xprop_${level}_eco make LEVEL=$level eco-xprop_sim
done
step scan_timed_osf_quad_eco make LEVEL=osf_quad eco-scan_sim_timed
step flat_timing_eco make LEVEL=osf_top eco-flat_timing
step power_block_eco make -j 3 LEVEL=osf_top eco-power_block POWER_TOP_STAGE=routed
step reports_eco make eco-reports
step handoff_eco make handoff_1.1
for level in osf_quad osf_top; do
  step readback_${level}_eco make LEVEL=$level eco-liberty_readback
done

echo
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
