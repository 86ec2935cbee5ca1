#!/usr/bin/env bash
# bmu checks that signoff does not make, on the final database and netlist
set -uo pipefail
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build/flow}
threads=${FLOW_THREADS:-8}
openroad_run=(env FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} openroad -no_init -threads "${threads}" -exit)
passed=0
failed=0
failed_names=()

# Run one check and count its verdict
check() {
  local name=$1
  shift
  echo "own checks: ${name}"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "own checks: ${name} passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("${name}")
    echo "own checks: ${name} FAILED after $(( $(date +%s) - start )) s"
  fi
}

# Each input must exist, or its checks fail
for file in ${build}/2_1_floorplan.odb ${build}/6_final.odb ${build}/6_final.v ${build}/6_final_scan_chains.txt; do
  [[ -f ${file} ]] || echo "own checks: ${file} is missing"
done

check layout "${openroad_run[@]}" -python scripts/check_layout.py ${build}/2_1_floorplan.odb ${build}/6_final.odb
check scan-chains "${openroad_run[@]}" -python scripts/check_scan_chains.py ${build}/6_final.odb ${build}/6_final_scan_chains.txt
check scan-shift bash scripts/scan_shift_sim.sh ${build}/6_final.v ${build}/6_final_scan_chains.txt
check reset-x bash scripts/reset_x_sim.sh ${build}/6_final.v
check stage-depth bash scripts/check_stage_depth.sh

echo "own checks: failed: ${failed_names[*]:-none}"
echo "${passed} passed, ${failed} failed"
[[ ${failed} -eq 0 ]]
