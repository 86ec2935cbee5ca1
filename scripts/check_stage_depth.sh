#!/bin/bash
# Workload throughput at staging depths 2, 4 and 8

set -u
cd "$(dirname "$0")/.."
root=$PWD
depths=${*:-"2 4 8"}
minimum=32.0
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
status=0

fail() {
  echo "stage depth check: FAIL, $*"
  exit 1
}

[ -f design.json ] || fail "design.json is missing"
[ -f rtl/bmu.sv ] || fail "rtl/bmu.sv is missing"
command -v verilator > /dev/null || fail "verilator is not installed"

# Read the source lists from the design description
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || fail "no bench entry in design.json"
include=$(python3 -c 'import json; print(" ".join("-I" + p for p in json.load(open("design.json"))["bench"].get("inc", [])))')
macros=""
for model in tb/macros/*.v; do
  case " $rtl $bench " in
    *" $model "*) ;;
    *) macros="$macros $model" ;;
  esac
done
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
cells="$cells $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v"

for depth in $depths; do
  work=build/stage_depth/depth$depth
  rm -rf "$work"
  mkdir -p "$work"
  echo "stage depth check: building with STAGE_DEPTH = $depth in $work"

  # Change only the parameter default, in a copy
  sed -E "s/(parameter[[:space:]]+int[[:space:]]+STAGE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" rtl/bmu.sv > "$work/bmu.sv"
  grep -Eq "parameter[[:space:]]+int[[:space:]]+STAGE_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$work/bmu.sv" \
    || fail "could not set STAGE_DEPTH in the copy of rtl/bmu.sv"
  sources=""
  for file in $rtl; do
    if [ "$file" = "rtl/bmu.sv" ]; then
      sources="$sources $work/bmu.sv"
    else
      sources="$sources $file"
    fi
  done

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module bmu_tb \
    --Mdir "$work/obj" -o sim $include $sources $macros $cells $bench > "$work/build.log" 2>&1 \
    || fail "build at depth $depth, see $work/build.log"

  # Run the workload and read its figures
  echo "stage depth check: running +test=workload at depth $depth"
  timeout 300 "$work/obj/sim" +test=workload +period_ns=1 > "$work/workload.log" 2>&1
  # The last line of the bench, before the simulator's own report, must be BENCH PASS
  grep -v "^- " "$work/workload.log" | tail -n 1 | grep -qx "BENCH PASS" || {
    grep -E "ERROR|FIGURE" "$work/workload.log" | head -5
    echo "stage depth check: workload run at depth $depth did not pass, see $work/workload.log"
    status=1
  }
  for figure in host_in_gbps link_out_gbps; do
    value=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/workload.log" | tail -n 1)
    if [ -z "$value" ]; then
      echo "stage depth check: depth $depth printed no $figure"
      status=1
    elif awk -v v="$value" -v m="$minimum" 'BEGIN { exit !(v + 0 >= m + 0) }'; then
      echo "stage depth check: depth $depth $figure $value (goal $minimum) ok"
    else
      echo "stage depth check: depth $depth $figure $value below $minimum"
      status=1
    fi
  done
done

if [ $status -ne 0 ]; then
  echo "stage depth check: FAIL"
  exit 1
fi
echo "stage depth check: PASS"
