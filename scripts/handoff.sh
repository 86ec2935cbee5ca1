#!/usr/bin/env bash
# bmu hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${FLOW_FINAL:-build/flow/6_final.odb}
from=$(dirname "${odb}")
stage=$(basename "${odb}" .odb)
spef=${HANDOFF_SPEF:-${from}/${stage}.spef}
run=${HANDOFF_RUN:-unnamed}
out=${HANDOFF_OUT:-build/handoff}
jobs=${HANDOFF_JOBS:-2}
model_modes=${HANDOFF_MODEL_MODES:-func mbist shift}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
missing=()
failed=()
start=$(date +%s)

# Start from an empty folder
if [[ ! -f ${odb} ]]; then
  echo "handoff: FAIL ${odb} is missing"
  exit 1
fi
rm -rf "${out}"
mkdir -p "${out}"/{layout,netlist,lib,sdc,spef,reports,logs,model_sdc}
echo "handoff: views of ${odb} into ${out}"

# Copy one flow product, or note it missing
# Every product is written after the database, so one older than it belongs to an earlier run.
copy() {
  if [[ ! -f $1 ]]; then
    echo "handoff: FAIL $1 is missing"
    missing+=("$1")
  elif [[ $1 != "${odb}" && $1 -ot ${odb} ]]; then
    echo "handoff: FAIL $1 is older than ${odb}"
    failed+=("stale $1")
  else
    cp "$1" "$2"
    echo "handoff: copied $1"
  fi
}

# Copy the database, layout and netlists
copy "${odb}" "${out}/layout/bmu.odb"
copy "${from}/${stage}.gds" "${out}/layout/bmu.gds"
copy "${from}/${stage}.v" "${out}/netlist/bmu.v"
copy "${from}/${stage}_physical.v" "${out}/netlist/bmu_physical.v"

# Write the abstract
if ! openroad -no_init -threads 1 -exit -python scripts/abstract_lef.py "${odb}" "${out}/layout/bmu.lef" \
    > "${out}/logs/abstract.log" 2>&1; then
  failed+=(abstract)
fi
grep '^abstract:' "${out}/logs/abstract.log"

# Compress the parasitics once for every corner
# ASAP7 has one set of extraction rules, so the three corners carry the same extraction.
if [[ ${spef} == placement ]]; then
  echo "handoff: FAIL no SPEF, parasitics estimated from placement for the timing sessions only"
  missing+=("${from}/${stage}.spef")
elif [[ -f ${spef} && ${spef} -ot ${odb} ]]; then
  echo "handoff: FAIL ${spef} is older than ${odb}"
  failed+=("stale ${spef}")
elif [[ -f ${spef} ]]; then
  gzip -c "${spef}" > "${out}/spef/bmu_SS.spef.gz"
  cp "${out}/spef/bmu_SS.spef.gz" "${out}/spef/bmu_TT.spef.gz"
  cp "${out}/spef/bmu_SS.spef.gz" "${out}/spef/bmu_FF.spef.gz"
  echo "handoff: SPEF for SS, TT and FF from ${spef}"
else
  echo "handoff: FAIL ${spef} is missing"
  missing+=("${spef}")
  spef=placement
fi

# Derive the model constraints
# write_timing_model counts the clock port's driving cell into every arc, so the model SDC drives every input
# but the clocks.
for mode in ${model_modes}; do
  pattern='^(set_driving_cell .*) \[all_inputs\]$'
  count=$(grep -cE "${pattern}" "constraints/bmu_${mode}.sdc")
  if [[ ${count} -ne 1 ]]; then
    echo "handoff: FAIL constraints/bmu_${mode}.sdc has ${count} driving-cell lines on all inputs, expected 1"
    failed+=("model-sdc-${mode}")
    continue
  fi
  sed -E "s/${pattern}/\\1 [all_inputs -no_clocks]/" "constraints/bmu_${mode}.sdc" > "${out}/model_sdc/bmu_${mode}.sdc"
done

# Run one timing session and keep its log
session() {
  local task=$1 mode=$2 corner=$3 sdc=$4
  local log=${out}/logs/${task}_${mode}_${corner}.log
  local begin=$(date +%s)
  HANDOFF_TASK=${task} HANDOFF_MODE=${mode} HANDOFF_CORNER=${corner} HANDOFF_SDC=${sdc} HANDOFF_OUT=${out} \
    HANDOFF_ODB=${odb} HANDOFF_SPEF=${spef} \
    openroad -no_init -threads 1 -exit scripts/handoff_timing.tcl > "${log}" 2>&1
  local status=$?
  if [[ ${status} -ne 0 ]] || ! grep -q "^handoff: ${task/report/timing} ${mode} ${corner}" "${log}"; then
    echo "handoff: FAIL ${task} ${mode} ${corner}, see ${log}"
    return 1
  fi
  if [[ ${task} == model ]] && ! ${PYTHON_EXE:-python3} scripts/liberty_pg_pins.py "${out}/lib/bmu_${mode}_${corner}.lib" >> "${log}"; then
    echo "handoff: FAIL supply pins of the ${mode} ${corner} model, see ${log}"
    return 1
  fi
  grep "^handoff: ${task/report/timing} " "${log}" | sed "s/\$/ ($(( $(date +%s) - begin )) s)/"
}

# Time every mode at every corner, then write the models, two sessions at a time
tasks=()
for mode in func mbist shift; do
  for corner in SS TT FF; do
    tasks+=("report ${mode} ${corner} constraints/bmu_${mode}.sdc")
  done
done
for mode in ${model_modes}; do
  [[ -f ${out}/model_sdc/bmu_${mode}.sdc ]] || continue
  for corner in SS TT FF; do
    tasks+=("model ${mode} ${corner} ${out}/model_sdc/bmu_${mode}.sdc")
  done
done
declare -A running=()
for entry in "${tasks[@]}"; do
  while [[ ${#running[@]} -ge ${jobs} ]]; do
    wait -n -p done_pid
    status=$?
    [[ ${status} -ne 0 ]] && failed+=("${running[${done_pid}]}")
    unset "running[${done_pid}]"
  done
  session ${entry} &
  running[$!]="${entry% *}"
done
for pid in "${!running[@]}"; do
  wait "${pid}" || failed+=("${running[${pid}]}")
done

# Write the manifest
bash scripts/handoff_manifest.sh "${out}" "${odb}" "${spef}" "${run}" > "${out}/MANIFEST" || failed+=(manifest)
echo "handoff: manifest ${out}/MANIFEST, $(du -sh "${out}" | cut -f1) in all, $(( $(date +%s) - start )) s"

if [[ ${#missing[@]} -gt 0 || ${#failed[@]} -gt 0 ]]; then
  echo "handoff: FAIL, missing: ${missing[*]:-none}; failed: ${failed[*]:-none}"
  exit 1
fi
echo "handoff: every view written"
