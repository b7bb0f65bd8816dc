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

# function of both levels: bench, coverage and mutants
step lock signoff lock
step function_osf_quad signoff run signoff/osf_quad.toml --only lock,design,bench,coverage,mutants --out "$out/osf_quad.function"
step function_osf_top signoff run signoff/osf_top.toml --only lock,design,bench,coverage,mutants --out "$out/osf_top.function"

# the partition's flow through placement
step synth_osf_quad make synth-quad
step place_osf_quad make LEVEL=osf_quad detail_place
step flow_check_osf_quad make LEVEL=osf_quad flow_check
step flow_check_cases make LEVEL=osf_quad flow_check_cases
step floorplan_check_osf_quad make LEVEL=osf_quad check
step floorplan_check_cases make check_cases
step equivalence_osf_quad make equivalence-placed

# constraints of every level before routing
step views_osf_quad make LEVEL=osf_quad views
step handoff_osf_quad make LEVEL=osf_quad handoff_level
step readback_osf_quad make LEVEL=osf_quad liberty_readback
step readback_cases make LEVEL=osf_quad readback_cases
step power_cases make LEVEL=osf_quad power_cases
step power_breakdown_cases make power_breakdown_cases

# the project's own checks on the routed partition, each with its bad inputs
step report_cases make LEVEL=osf_quad report_cases
step scan_sim_osf_quad make LEVEL=osf_quad scan_sim
step xprop_sim_osf_quad make LEVEL=osf_quad xprop_sim
step synth_osf_top make synth-top
step early_osf_quad signoff run signoff/osf_quad.toml --early build/osf_quad/place/8_detail_place.def --out "$out/osf_quad.early"
step early_osf_top signoff run signoff/osf_top.toml --early build/osf_top/synth/osf_top.v --out "$out/osf_top.early"

# release 1.1: the partition's ECO configuration as the released one, its
# ECO stage on the routed partition and the equivalence of the result
step eco_sources make eco_sources
step function_osf_quad_eco signoff run signoff/osf_quad_eco.toml --only lock,design,bench,coverage,mutants \
  --out "$out/osf_quad_eco.function"
step eco_osf_quad make eco_quad eco_synth
step equivalence_eco make equivalence-eco
step eco_top_cases make eco_top_cases
step eco_release_probe make eco_release_probe
step eco_release_probe_cases make eco_release_probe_cases
step early_osf_quad_eco signoff run signoff/osf_quad_eco.toml --early build/osf_quad_eco/final/osf_quad.def \
  --out "$out/osf_quad_eco.early"

# release 1.2 in the same way, on release 1.1's routed partition, with the
# top's files compared with release 1.1's
step eco2_sources make eco2_sources
step function_osf_quad_eco2 signoff run signoff/osf_quad_eco2.toml --only lock,design,bench,coverage,mutants \
  --out "$out/osf_quad_eco2.function"
step eco2_osf_quad make eco2_quad eco2_synth
step equivalence_eco2 make equivalence-eco2
step early_osf_quad_eco2 signoff run signoff/osf_quad_eco2.toml --early build/osf_quad_eco2/final/osf_quad.def \
  --out "$out/osf_quad_eco2.early"

# release 1.3: the function of both levels' configurations, the bench over
# three seeds of every run, and the ECO stages of both levels with the
# partition's equivalence, shift simulations and early sign-off
step eco3_sources make eco3_sources
step function_osf_quad_eco3 signoff run signoff/osf_quad_eco3.toml --only lock,design,bench,coverage,mutants \
  --out "$out/osf_quad_eco3.function"
step function_osf_top_eco3 signoff run signoff/osf_top_eco3.toml --only lock,design,bench,coverage,mutants \
  --out "$out/osf_top_eco3.function"
step regression_eco3 make regression REGRESSION_RTL=1.3 REGRESSION_SEEDS="1 2 3"
step eco3_osf_quad make eco3_quad eco3_views eco3_synth
step equivalence_eco3 make equivalence-eco3
step scan_sim_osf_quad_eco3 make LEVEL=osf_quad eco3-scan_sim
step early_osf_quad_eco3 signoff run signoff/osf_quad_eco3.toml --early build/osf_quad_eco3/final/osf_quad.def \
  --out "$out/osf_quad_eco3.early"
step build_osf_top make LEVEL=osf_top final
step eco3_osf_top make eco3_top
step scan_sim_osf_top_eco3 make LEVEL=osf_top eco3-scan_sim
step early_osf_top_eco3 signoff run signoff/osf_top_eco3.toml --early build/osf_top_eco3/final/osf_top.def \
  --out "$out/osf_top_eco3.early"

echo
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
