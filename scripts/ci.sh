#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${CI_CORES:-8}
passed=0
failed=0
failed_names=()

# Run one check and count its verdict
check() {
  local name=$1
  shift
  echo "ci: ${name}"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name} passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("${name}")
    echo "ci: ${name} FAILED after $(( $(date +%s) - start )) s"
  fi
}

# Read a signoff verdict; FAIL and ERROR stop the landing
signoff_run() {
  local out=$1
  shift
  signoff run signoff/bmu.toml -j "${cores}" --out "${out}" "$@" 2>&1 | tee "${out}.log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "${out}.log" | tail -1)
  echo "ci: verdict ${verdict:-none}"
  [[ ${status} -eq 0 ]] && [[ ${verdict} =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

mkdir -p build/ci
check lint make lint
# CI lays out the checkout's RTL itself (FLOW_BASE empty), so it needs no revision from the history
check flow make FLOW_BASE= FLOW_THREADS="${cores}" gpl synth-final
check function signoff_run build/ci/function --only lock,design,bench,coverage,mutants,placement,goals \
  -D odb=build/flow/3_1_gpl.odb
check early signoff_run build/ci/early --early build/flow/3_1_gpl.odb
check floorplan make FLOW_BASE= FLOW_THREADS="${cores}" check-gpl

echo "ci: failed checks: ${failed_names[*]:-none}"
echo "${passed} passed, ${failed} failed"
[[ ${failed} -eq 0 ]]
