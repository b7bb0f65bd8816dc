#!/usr/bin/env bash
# steps of continuous integration; every step runs, and the summary line
# counts them
set -u
cd "$(dirname "$0")/.."

# make exports the settings of the level that it was called for: the
# sign-off command reads each mode with sign-off's own constraints, which
# hold the flip-flops' scan enables, and each step's make call sets the
# report and power settings again for its own level
unset SDC_USE SIGNOFF_MODE CORNER TARGETS REPORT_DB FLOORPLAN_LOG
unset $(compgen -e | grep -E '^(FLAT|POWER)_')

out=build/ci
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
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
  fi
}

# release 1.6's patched sources, and the function of both levels: bench,
# coverage and mutants, and every run of the bench over three seeds
step lock signoff lock
step eco6_sources make eco6_sources
step function_osf_quad signoff run signoff/osf_quad_r16.toml --only lock,design,bench,coverage,mutants \
  --out "$out/osf_quad_r16.function"
step function_osf_top signoff run signoff/osf_top_r16.toml --only lock,design,bench,coverage,mutants \
  --out "$out/osf_top_r16.function"
step regression make regression REGRESSION_RTL=1.6 REGRESSION_SEEDS="1 2 3"
step powerup_sim make r16-powerup_sim
step powerup_cases make powerup_cases

# the partition's flow through placement
step synth_osf_quad make r16-synth-quad
step place_osf_quad make LEVEL=osf_quad r16-detail_place
step flow_check_osf_quad make LEVEL=osf_quad r16-flow_check
step flow_check_cases make LEVEL=osf_quad r16-flow_check_cases
step floorplan_check_osf_quad make LEVEL=osf_quad r16-check
step floorplan_check_cases make check_cases
step equivalence_osf_quad make r16-equivalence-placed

# the partition's route to its views, and the hand-off views with the
# read-back and its refusal of bad views
step views_osf_quad make LEVEL=osf_quad r16-views
step handoff_osf_quad make LEVEL=osf_quad r16-handoff_level
step readback_osf_quad make LEVEL=osf_quad r16-liberty_readback
step readback_cases make LEVEL=osf_quad r16-readback_cases
step power_cases make LEVEL=osf_quad r16-power_cases
step power_breakdown_cases make power_breakdown_cases

# the project's own checks on the routed partition, each with its bad inputs
step report_cases make LEVEL=osf_quad r16-report_cases
step scan_sim_osf_quad make LEVEL=osf_quad r16-scan_sim
step xprop_sim_osf_quad make LEVEL=osf_quad r16-xprop_sim

# the top through its route, with its shift simulation, and early sign-off
# of both levels on their placed layouts
step synth_osf_top make r16-synth-top
step build_osf_top make LEVEL=osf_top r16-final
step scan_sim_osf_top make LEVEL=osf_top r16-scan_sim
step early_osf_quad signoff run signoff/osf_quad_r16.toml --early build/release_1.6/osf_quad/place/8_detail_place.def \
  --out "$out/osf_quad_r16.early"
step early_osf_top signoff run signoff/osf_top_r16.toml --early build/release_1.6/osf_top/place/8_detail_place.def \
  --out "$out/osf_top_r16.early"

echo
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
