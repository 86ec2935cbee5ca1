#!/usr/bin/env bash
# bmu hand-off check on damaged copies
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/handoff}
floorplan=${2:-build/flow/2_1_floorplan.odb}
placed=${3:-build/flow/3_place.odb}
work=build/handoff_faults
rm -rf "${work}"
mkdir -p "${work}"
missed=()
matched=0

# Compare one case's verdict with the expected line and exit
expect() {
  local name=$1 log=$2 status=$3 line=$4 exit_expected=$5
  local found
  found=$(grep -F -m1 "${line}" "${log}")
  if [[ -n ${found} && ( ${exit_expected} == 0 && ${status} -eq 0 || ${exit_expected} != 0 && ${status} -ne 0 ) ]]; then
    echo "${found}"
    echo "handoff faults: ${name} as expected, exit ${status}"
    matched=$((matched + 1))
  else
    echo "handoff faults: ${name} MISSED, exit ${status}, no line '${line}', see ${log}"
    missed+=("${name}")
  fi
}

# Copy the small views, damage them with the given command and run the check
# The command runs in the copy's folder.
run_case() {
  local name=$1 line=$2 exit_expected=$3 damage=$4
  local copy=${work}/${name}
  echo "handoff faults: ${name}"
  mkdir -p "${copy}/layout" "${copy}/logs"
  cp "${views}/layout/bmu.lef" "${copy}/layout/"
  cp -r "${views}/netlist" "${views}/lib" "${views}/sdc" "${views}/model_sdc" "${copy}/"
  if ! (cd "${copy}" && eval "${damage}"); then
    echo "handoff faults: ${name} could not be made"
    missed+=("${name}")
    return
  fi
  bash scripts/check_handoff.sh "${copy}" > "${work}/${name}.log" 2>&1
  expect "${name}" "${work}/${name}.log" $? "${line}" "${exit_expected}"
}

run_case clean "check handoff: PASS" 0 "true"
run_case lef-pin "FAIL netlist bmu.v ports" 1 \
  "sed -i 's/^  PIN m_axis_tx1_tlast\$/  PIN m_axis_tx1_tlst/; s/^  END m_axis_tx1_tlast\$/  END m_axis_tx1_tlst/' layout/bmu.lef"
run_case lib-direction "FAIL model bmu_func_TT.lib pins" 1 \
  "sed -i '/pin(\"m_axis_tx1_tready\")/{n;s/direction : input;/direction : output;/}' lib/bmu_func_TT.lib"
run_case sdc-port "FAIL constraints on the netlist" 1 \
  "cat ${PWD}/tests/cases/handoff/missing_port.sdc >> sdc/bmu_func_TT.sdc"
run_case m7-blocked "FAIL abstract leaves the reserved M7 tracks free" 1 \
  "sed -i '0,/^    LAYER M7 ;\$/s//    LAYER M7 ;\n      RECT 100 0 101 222.48 ;/' layout/bmu.lef"
run_case physical "FAIL netlist bmu.v physical cells" 1 "cp netlist/bmu_physical.v netlist/bmu.v"

# The committed link pin order against the placed pins, with two rows' positions swapped in a copy
echo "handoff faults: pin-order"
awk -F, 'BEGIN { OFS = "," } /^[0-9]/ && ++row == 1 { first = $6 } /^[0-9]/ && row == 2 { $6 = first } { print }' \
  doc/link_pin_order.csv > "${work}/link_pin_order.csv"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} openroad -no_init -threads 1 -exit -python scripts/check_floorplan.py \
  "${floorplan}" "${placed}" flow "${work}/link_pin_order.csv" > "${work}/pin-order.log" 2>&1
expect pin-order "${work}/pin-order.log" $? "FAIL link pin order" 1

echo "handoff faults: ${matched} cases as expected, ${#missed[@]} missed: ${missed[*]:-none}"
[[ ${#missed[@]} -eq 0 ]]
