#!/usr/bin/env bash
# usage: gate_sim.sh scan|timed|xprop LEVEL OUT NETLIST...
# SIM_NETLIST and SIM_RTL come from the make include and take the testbench top, then the sources.
# a timed run reads its delays from SDF_CURRENT, a link to SDF_FILE or to a case's edited copy.
set -u

check=$1
level=$2
out=$3
shift 3
netlists=("$@")
bench=tests/gate/xprop_${level#osf_}_tb.sv

# one run on the given netlists into a folder; exit status 0 means the check passed
run_netlist() {
  local dir=$1
  shift
  local sources=()
  local options=()
  for netlist in "$@"; do
    sources+=(--netlist "$netlist")
  done
  read -ra options <<< "$SCAN_OPTIONS"
  mkdir -p "$dir"
  rm -f "$dir/trace.log" "$dir/sim.log" "$dir/delays.log"
  if [ "$check" != xprop ]; then
    "$PYTHON" scripts/scan_chains.py --top "$level" "${sources[@]}" --models $CELL_MODELS $MACRO_MODELS \
      "${options[@]}" --out "$dir" > "$dir/trace.log" 2>&1 || return 1
    $SIM_NETLIST scan_tb "$dir/scan_design_pkg.sv" $CELL_MODELS $MACRO_MODELS "$@" "$dir/scan_dut.sv" \
      tests/gate/scan_tb.sv > "$dir/sim.log" 2>&1 || return 1
    grep -q "^PASS scan" "$dir/sim.log" || return 1
    if [ "$check" = timed ]; then
      $SIM_SDF_CHECK "$dir/sim.log" > "$dir/delays.log" 2>&1
    fi
  else
    $SIM_NETLIST "xprop_${level#osf_}_tb" $CELL_MODELS $MACRO_MODELS "$@" "$bench" > "$dir/sim.log" 2>&1 || return 1
    grep -q "^PASS xprop" "$dir/sim.log"
  fi
}

summary() {
  grep -h "^FAILED\|^scan \|^xprop: \|^PASS\|^FAIL\|^SDF" "$1"/trace.log "$1"/sim.log "$1"/delays.log 2>/dev/null \
    | grep -v "^xprop: cycle" | head -${2:-40}
}

failed=0
mkdir -p "$out"

# the RTL of the level
if [ "$check" = xprop ]; then
  mkdir -p "$out/rtl"
  if $SIM_RTL "xprop_${level#osf_}_tb" $RTL_SOURCES "$bench" > "$out/rtl/sim.log" 2>&1 \
     && grep -q "^PASS xprop" "$out/rtl/sim.log"; then
    echo "$level RTL: pass"
  else
    echo "$level RTL: FAIL, see $out/rtl/sim.log"
    failed=1
  fi
  summary "$out/rtl" 6 | sed 's/^/  /'
fi

# the netlists
for netlist in "${netlists[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "$level: missing netlist $netlist"
    exit 1
  fi
done
if [ "$check" = timed ]; then
  ln -sf "$(realpath "$SDF_FILE")" "$SDF_CURRENT"
fi
if run_netlist "$out/netlist" "${netlists[@]}"; then
  echo "$level netlist ${netlists[0]}: pass"
else
  echo "$level netlist ${netlists[0]}: FAIL, see $out/netlist"
  failed=1
fi
[ "$check" != xprop ] && sed 's/^/  /' "$out/netlist/trace.log"
summary "$out/netlist" | sed 's/^/  /'

# bad cases, each a sed edit of the level's own netlist or of the delays, must end in a failed
# check; a crash or a run without a verdict is no refusal
cases=(tests/cases/"$check"_*/)
if [ ! -d "${cases[0]}" ]; then
  echo "no bad case in tests/cases/${check}_*"
  exit 1
fi
for case_dir in "${cases[@]}"; do
  case_name=$(basename "$case_dir")
  dir=$out/cases/$case_name
  mkdir -p "$dir"
  netlist=${netlists[0]}
  if [ -f "$case_dir/netlist.sed" ]; then
    edit=$case_dir/netlist.sed
    original=$netlist
    edited=$dir/netlist.v
    netlist=$edited
  elif [ -f "$case_dir/sdf.sed" ] && [ "$check" = timed ]; then
    edit=$case_dir/sdf.sed
    original=$SDF_FILE
    edited=$dir/delays.sdf
    ln -sf "$(realpath "$edited")" "$SDF_CURRENT"
  else
    echo "$case_name: no edit for this check in $case_dir"
    failed=1
    continue
  fi
  sed -f "$edit" "$original" > "$edited"
  if cmp -s "$original" "$edited"; then
    echo "$case_name: the edit changed nothing in $original"
    failed=1
  elif run_netlist "$dir" "$netlist" "${netlists[@]:1}"; then
    echo "$case_name: not refused, see $dir"
    failed=1
  elif ! grep -q "^FAIL" "$dir/trace.log" "$dir/sim.log" "$dir/delays.log" 2>/dev/null; then
    echo "$case_name: the run ended without a verdict, see $dir"
    failed=1
  else
    echo "$case_name: refused as expected"
    grep -h "FAIL\|^xprop: cycle\|^capture:" "$dir/trace.log" "$dir/sim.log" "$dir/delays.log" 2>/dev/null \
      | head -4 | cut -c1-160 | sed 's/^/  /'
  fi
done

exit $failed
