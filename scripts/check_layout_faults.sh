#!/usr/bin/env bash
# Layout check on faulty databases

# Run from the repository root:
#   bash scripts/check_layout_faults.sh build/flow/2_1_floorplan.odb build/flow/3_place.odb
# Each case spoils a copy of one database with scripts/layout_faults.py and expects the named line of
# scripts/check_layout.py to read FAIL (PASS for the control) and the check to exit as shown.
set -uo pipefail
cd "$(dirname "$0")/.."

if [[ $# -ne 2 ]]; then
  echo "usage: check_layout_faults.sh FLOORPLAN.odb PLACED.odb"
  exit 2
fi
floorplan=$1
placed=$2
work=build/layout_faults
threads=4
mkdir -p "${work}"

missed=()
matched=0

# Spoil one database, run the check and compare its verdicts
# Arguments: case name, database to spoil (floorplan or placed), check mode, expected line, expected exit, faults
run_case() {
  local name=$1 spoil=$2 mode=$3 expected=$4 exit_expected=$5
  shift 5
  local planned=${floorplan} final=${placed}
  echo "layout faults: ${name}"
  if [[ $# -gt 0 ]]; then
    local source=${placed}
    [[ ${spoil} == floorplan ]] && source=${floorplan}
    if ! openroad -no_init -threads "${threads}" -exit -python scripts/layout_faults.py \
        "${source}" "${work}/${name}.odb" "$@" > "${work}/${name}.faults.log" 2>&1; then
      echo "layout faults: ${name} could not be made, see ${work}/${name}.faults.log"
      missed+=("${name}")
      return
    fi
    grep '^faults:' "${work}/${name}.faults.log"
    if [[ ${spoil} == floorplan ]]; then planned=${work}/${name}.odb; else final=${work}/${name}.odb; fi
  fi
  local flags=()
  [[ ${mode} == placed ]] && flags=(--placed)
  openroad -no_init -threads "${threads}" -exit -python scripts/check_layout.py "${flags[@]}" \
    "${planned}" "${final}" > "${work}/${name}.log" 2>&1
  local status=$?
  local line
  line=$(grep -F "check: ${expected}:" "${work}/${name}.log")
  if [[ -n ${line} && ( ${exit_expected} == 0 && ${status} -eq 0 || ${exit_expected} != 0 && ${status} -ne 0 ) ]]; then
    echo "${line}"
    grep '^check:   ' "${work}/${name}.log" | head -3
    echo "layout faults: ${name} as expected, exit ${status}"
    matched=$((matched + 1))
  else
    echo "layout faults: ${name} MISSED, exit ${status}, no line 'check: ${expected}', see ${work}/${name}.log"
    missed+=("${name}")
  fi
}

run_case clean placed placed "PASS M7 reserved tracks free" 0
run_case unrouted placed routed "FAIL routed" 1
run_case slvt placed placed "FAIL SLVT share" 1 slvt
run_case odd-cell placed placed "FAIL threshold of every cell" 1 odd-cell
run_case unblock placed placed "FAIL M7 reservation" 1 unblock
run_case bare-via placed placed "FAIL wire decoding" 1 bare-via
run_case m7-shapes placed placed "FAIL M7 reserved tracks free" 1 m7-supply m7-wire m7-cell m7-port m7-fill
# The control strap is on M7, so the strap check fails while the reserved tracks stay free
run_case m7-beside placed placed "PASS M7 reserved tracks free" 1 m7-beside
run_case no-layer placed placed "FAIL layers" 1 no-layer
run_case no-grid placed placed "FAIL M7 track grid" 1 no-grid
run_case pin-side placed placed "FAIL pin sides" 1 pin-side
run_case link-order placed placed "FAIL link order" 1 link-order
run_case core placed placed "FAIL core and die as floorplanned" 1 core
run_case utilization floorplan placed "FAIL utilization at floorplan" 1 core

echo "layout faults: ${matched} cases as expected, ${#missed[@]} missed: ${missed[*]:-none}"
[[ ${#missed[@]} -eq 0 ]]
