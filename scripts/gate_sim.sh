#!/usr/bin/env bash
# usage: gate_sim.sh scan|xprop LEVEL OUT NETLIST...
# SIM_NETLIST and SIM_RTL come from the make include and take the testbench top, then the sources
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
  rm -f "$dir/trace.log" "$dir/sim.log"
  if [ "$check" = scan ]; then
    "$PYTHON" scripts/scan_chains.py --top "$level" "${sources[@]}" --models $CELL_MODELS $MACRO_MODELS \
      "${options[@]}" --out "$dir" > "$dir/trace.log" 2>&1 || return 1
    $SIM_NETLIST scan_tb "$dir/scan_design_pkg.sv" $CELL_MODELS $MACRO_MODELS "$@" "$dir/scan_dut.sv" \
      tests/gate/scan_tb.sv > "$dir/sim.log" 2>&1 || return 1
    grep -q "^PASS scan" "$dir/sim.log"
  else
    $SIM_NETLIST "xprop_${level#osf_}_tb" $CELL_MODELS $MACRO_MODELS "$@" "$bench" > "$dir/sim.log" 2>&1 || return 1
    grep -q "^PASS xprop" "$dir/sim.log"
  fi
}

summary() {
  grep -h "^FAILED\|^scan \|^xprop: \|^PASS\|^FAIL" "$1"/trace.log "$1"/sim.log 2>/dev/null | grep -v "^xprop: cycle" | head -${2:-40}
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
if run_netlist "$out/netlist" "${netlists[@]}"; then
  echo "$level netlist ${netlists[0]}: pass"
else
  echo "$level netlist ${netlists[0]}: FAIL, see $out/netlist"
  failed=1
fi
[ "$check" = scan ] && sed 's/^/  /' "$out/netlist/trace.log"
summary "$out/netlist" | sed 's/^/  /'

# bad cases, each a sed edit of the level's own netlist, must end in a failed check; a crash
# or a run without a verdict is no refusal
cases=(tests/cases/"$check"_*/netlist.sed)
if [ ! -e "${cases[0]}" ]; then
  echo "no bad case in tests/cases/${check}_*"
  exit 1
fi
for edit in "${cases[@]}"; do
  case_name=$(basename "$(dirname "$edit")")
  dir=$out/cases/$case_name
  mkdir -p "$dir"
  sed -f "$edit" "${netlists[0]}" > "$dir/netlist.v"
  if cmp -s "${netlists[0]}" "$dir/netlist.v"; then
    echo "$case_name: the edit changed nothing in ${netlists[0]}"
    failed=1
  elif run_netlist "$dir" "$dir/netlist.v" "${netlists[@]:1}"; then
    echo "$case_name: not refused, see $dir"
    failed=1
  elif ! grep -q "^FAIL" "$dir/trace.log" "$dir/sim.log" 2>/dev/null; then
    echo "$case_name: the run ended without a verdict, see $dir"
    failed=1
  else
    echo "$case_name: refused as expected"
    grep -h "FAIL\|^xprop: cycle\|^capture:" "$dir/trace.log" "$dir/sim.log" 2>/dev/null | head -4 | cut -c1-160 \
      | sed 's/^/  /'
  fi
done

exit $failed
