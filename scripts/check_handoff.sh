#!/usr/bin/env bash
# bmu hand-off check
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/handoff}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
status=0

# Pins, directions, netlists and the abstract's reservation
echo "check handoff: views in ${out}"
${PYTHON_EXE:-python3} scripts/check_handoff.py "${out}" || status=1

# Constraints on the final netlist
# A name that matches nothing is only a warning to the timer, so the log is searched for one.
log=${out}/logs/sdc_check.log
HANDOFF_OUT=${out} openroad -no_init -threads 1 -exit scripts/handoff_sdc_check.tcl > "${log}" 2>&1
session=$?
read=$(grep -c '^sdc check: reading' "${log}")
unmatched=$(grep -ciE "not found|no valid objects|no matching" "${log}")
if [[ ${session} -ne 0 ]] || ! grep -q '^sdc check: [0-9]* files read' "${log}" || [[ ${read} -eq 0 ]]; then
  echo "check: FAIL constraints on the netlist: the session stopped or read no file (exit ${session}), see ${log}"
  grep -iE "error" "${log}" | head -3
  status=1
elif [[ ${unmatched} -ne 0 ]]; then
  echo "check: FAIL constraints on the netlist: ${unmatched} names match nothing in ${read} files, see ${log}"
  grep -iE "^sdc check: reading|not found|no valid objects|no matching" "${log}" | grep -B1 -iE "not found|no valid|no matching" | head -6
  status=1
else
  echo "check: PASS constraints on the netlist: ${read} files read, no name that matches nothing"
fi

# Each timing model in a timer of its own
# Two models of one cell in one session are taken as corners of each other and compared arc by arc.
models=0
for model in "${out}"/lib/*.lib; do
  [[ -f ${model} ]] || continue
  models=$((models + 1))
  log=${out}/logs/read_$(basename "${model}" .lib).log
  printf 'read_liberty %s\nputs "model read: [get_full_name [get_lib_cells */bmu]]"\n' "${model}" > "${log%.log}.tcl"
  sta -no_init -exit "${log%.log}.tcl" > "${log}" 2>&1
  if [[ $? -ne 0 ]] || grep -qiE "error|warning" "${log}" || ! grep -q "^model read: .*bmu" "${log}"; then
    echo "check: FAIL model $(basename "${model}") reads with a message, see ${log}"
    grep -iE "error|warning" "${log}" | head -2
    status=1
  fi
done
echo "check: $([[ ${models} -gt 0 ]] && echo PASS || echo FAIL) models read by the timer: ${models}"
[[ ${models} -gt 0 ]] || status=1

if [[ ${status} -ne 0 ]]; then
  echo "check handoff: FAIL"
else
  echo "check handoff: PASS"
fi
exit ${status}
