#!/usr/bin/env bash
# sign-off of the releases named as arguments (1.0 to 1.6): the layouts
# from the checkout to GDS with the ECOs that they need, the sign-off command
# on each level of each release, then the project's own checks; every step
# runs, and the summary line counts them
set -u
cd "$(dirname "$0")/.."

releases=("$@")
if [ ${#releases[@]} -eq 0 ]; then
  echo "usage: scripts/signoff.sh RELEASE..., with releases 1.0 to 1.6"
  exit 2
fi
for release in "${releases[@]}"; do
  case $release in
    1.0|1.1|1.2|1.3|1.4|1.5|1.6) ;;
    *) echo "no release $release"; exit 2 ;;
  esac
done
wants() {
  local release
  for release in "${releases[@]}"; do
    [ "$release" = "$1" ] && return 0
  done
  return 1
}

# make exports the settings of the level that it was called for: the
# sign-off command reads each mode with sign-off's own constraints, which
# hold the flip-flops' scan enables, and each step's make call sets the
# report and power settings again for its own level
unset SDC_USE SIGNOFF_MODE CORNER TARGETS REPORT_DB FLOORPLAN_LOG
unset $(compgen -e | grep -E '^(FLAT|POWER)_')

out=build/signoff_run_$(IFS=_; echo "${releases[*]}")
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

# layouts: release 1.0 from the checkout, then each ECO on the release before
# it, and the own layouts of releases 1.4 to 1.6 from their patched sources
if wants 1.0 || wants 1.1 || wants 1.2 || wants 1.3; then
  step build_osf_quad make LEVEL=osf_quad final views
  step build_osf_top make LEVEL=osf_top final
fi
if wants 1.1 || wants 1.2 || wants 1.3; then
  step build_eco make eco eco_synth
fi
if wants 1.2 || wants 1.3; then
  step build_eco2 make eco2 eco2_synth
fi
if wants 1.3; then
  step build_eco3 make eco3 eco3_synth
fi
if wants 1.4; then
  step build_r14 make LEVEL=osf_top r14-final r14-views
fi
if wants 1.5; then
  step build_r15 make LEVEL=osf_top r15-final r15-views
fi
if wants 1.6; then
  step build_r16 make LEVEL=osf_top r16-final r16-views
fi

# the project's own checks of one release's layouts; PREFIX is the make
# prefix of the release's folders, SUFFIX the steps' suffix
own_checks() {
  local prefix=$1 suffix=$2 handoff=$3 level
  for level in osf_quad osf_top; do
    step clock_$level$suffix make LEVEL=$level ${prefix}clock_report
    step hold_$level$suffix make LEVEL=$level ${prefix}hold_report
    step vt_$level$suffix make LEVEL=$level ${prefix}vt_report
    step scan_$level$suffix make LEVEL=$level ${prefix}scan_sim
    step xprop_$level$suffix make LEVEL=$level ${prefix}xprop_sim
  done
  step scan_timed_osf_quad$suffix make LEVEL=osf_quad ${prefix}scan_sim_timed
  step flat_timing$suffix make LEVEL=osf_top ${prefix}flat_timing

  # idle power is a target of the whole block, read on the routed top
  step power_block$suffix make -j 3 LEVEL=osf_top ${prefix}power_block POWER_TOP_STAGE=routed

  # per-corner reports of hold cells and power, and the hand-off views with
  # each Liberty read back against its level
  step reports$suffix make ${prefix}reports
  step handoff$suffix make $handoff
  for level in osf_quad osf_top; do
    step readback_$level$suffix make LEVEL=$level ${prefix}liberty_readback
  done
}

if wants 1.0; then
  step signoff_osf_quad signoff run signoff/osf_quad.toml --out build/signoff/osf_quad
  step signoff_osf_top signoff run signoff/osf_top.toml --out build/signoff/osf_top
  for level in osf_quad osf_top; do
    step floorplan_$level make LEVEL=$level check
  done
  own_checks "" "" handoff_1.0
fi

# release 1.1: the partition's ECO of the JOIN miss
if wants 1.1; then
  step signoff_osf_quad_eco signoff run signoff/osf_quad_eco.toml --out build/signoff/osf_quad_eco
  step signoff_osf_top_eco signoff run signoff/osf_top_eco.toml --out build/signoff/osf_top_eco
  step equivalence_eco make equivalence-eco
  step top_unchanged_eco make eco_top_unchanged
  own_checks eco- _eco handoff_1.1
fi

# release 1.2: the partition's ECO of a stop around a lane's release
if wants 1.2; then
  step signoff_osf_quad_eco2 signoff run signoff/osf_quad_eco2.toml --out build/signoff/osf_quad_eco2
  step signoff_osf_top_eco2 signoff run signoff/osf_top_eco2.toml --out build/signoff/osf_top_eco2
  step equivalence_eco2 make equivalence-eco2
  step top_unchanged_eco2 make eco2_top_unchanged
  own_checks eco2- _eco2 handoff_1.2
fi

# release 1.3: the ECOs of both levels, and the bench over seeds; the
# equivalence tool gives no answer on the routed top, whose netlist sign-off's
# equiv proves
if wants 1.3; then
  step signoff_osf_quad_eco3 signoff run signoff/osf_quad_eco3.toml --out build/signoff/osf_quad_eco3
  step signoff_osf_top_eco3 signoff run signoff/osf_top_eco3.toml --out build/signoff/osf_top_eco3
  step equivalence_eco3 make equivalence-eco3
  step regression_eco3 make regression REGRESSION_RTL=1.3
  own_checks eco3- _eco3 handoff_1.3
fi

# release 1.4: a new layout of both levels, signed off and checked as
# release 1.0 was, and the bench over seeds
if wants 1.4; then
  step signoff_osf_quad_r14 signoff run signoff/osf_quad_r14.toml --out build/signoff/osf_quad_r14
  step signoff_osf_top_r14 signoff run signoff/osf_top_r14.toml --out build/signoff/osf_top_r14
  for level in osf_quad osf_top; do
    step floorplan_${level}_r14 make LEVEL=$level r14-check
  done
  step equivalence_r14 make equivalence-r14
  step equivalence_r14_top make equivalence-r14-top
  step regression_r14 make regression REGRESSION_RTL=1.4
  step late_stop_lag_r14 make late_stop_lag LATE_STOP_RELEASE=1.4
  step powerup_r14 make r14-powerup_sim
  own_checks r14- _r14 handoff_1.4
fi

# release 1.5: a new layout of both levels, checked as release 1.4 was
if wants 1.5; then
  step signoff_osf_quad_r15 signoff run signoff/osf_quad_r15.toml --out build/signoff/osf_quad_r15
  step signoff_osf_top_r15 signoff run signoff/osf_top_r15.toml --out build/signoff/osf_top_r15
  for level in osf_quad osf_top; do
    step floorplan_${level}_r15 make LEVEL=$level r15-check
  done
  step equivalence_r15 make equivalence-r15
  step equivalence_r15_top make equivalence-r15-top
  step regression_r15 make regression REGRESSION_RTL=1.5
  step late_stop_lag_r15 make late_stop_lag LATE_STOP_RELEASE=1.5
  step powerup_r15 make r15-powerup_sim
  own_checks r15- _r15 handoff_1.5
fi

# release 1.6: a new layout of both levels, checked as release 1.5 was
if wants 1.6; then
  step signoff_osf_quad_r16 signoff run signoff/osf_quad_r16.toml --out build/signoff/osf_quad_r16
  step signoff_osf_top_r16 signoff run signoff/osf_top_r16.toml --out build/signoff/osf_top_r16
  for level in osf_quad osf_top; do
    step floorplan_${level}_r16 make LEVEL=$level r16-check
  done
  step equivalence_r16 make equivalence-r16
  step equivalence_r16_top make equivalence-r16-top
  step regression_r16 make regression REGRESSION_RTL=1.6
  step late_stop_lag_r16 make late_stop_lag LATE_STOP_RELEASE=1.6
  step powerup_r16 make r16-powerup_sim
  own_checks r16- _r16 handoff_1.6
fi

echo
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
