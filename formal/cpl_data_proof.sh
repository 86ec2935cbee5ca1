#!/usr/bin/env bash
# Completion output register mutant against the RTL
# Usage: formal/cpl_data_proof.sh [--load-while-stalled]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "cpl data proof: FAIL $*"
  exit 1
}

[[ $# -le 1 ]] || fail "usage: formal/cpl_data_proof.sh [--load-while-stalled]"
stalled=0
work=build/formal/cpl_data
if [[ $# -eq 1 ]]; then
  [[ $1 == --load-while-stalled ]] || fail "unknown option $1"
  stalled=1
  work=build/formal/cpl_data_stalled
fi
command -v yosys > /dev/null || fail "yosys not found"
rm -rf ${work}
mkdir -p ${work}

# Write the mutant: the data register loads in every out_load cycle. The control case loads whenever a
# message is ready, also while the port is stalled, and must fail.
load='out_load'
[[ ${stalled} -eq 1 ]] && load='(pick_window || fifo_ready)'
LOAD=${load} python3 - rtl/bmu_csr.sv ${work}/bmu_csr.sv <<'EOF' || fail "the output register's load is not in rtl/bmu_csr.sv"
import os, sys
text = open(sys.argv[1]).read()
old = "if (out_load && (pick_window || fifo_ready))\n      m_axis_cpl_tdata <="
new = "if (" + os.environ["LOAD"] + ")\n      m_axis_cpl_tdata <="
if text.count(old) != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text.replace(old, new))
EOF
echo "cpl data proof: mutant loads on ${load}"

# Leave the raw register out of the matching, so only the data seen with tvalid high is compared
printf '%s\n' tdata_raw u_csr.m_axis_cpl_tdata > ${work}/blacklist

read_design() {
  echo "read_slang --top cpl_view --ignore-assertions rtl/bmu_pkg.sv $1 rtl/bmu_clock_gate.sv formal/cpl_view.sv"
  echo "hierarchy -top cpl_view"
  echo "proc"
  echo "flatten"
  echo "opt_clean"
  echo "rename cpl_view $2"
  echo "design -stash $2"
}

{
  read_design rtl/bmu_csr.sv gold
  read_design ${work}/bmu_csr.sv gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make -blacklist ${work}/blacklist gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq 2"
  echo "equiv_induct -seq 2"
  echo "equiv_status -assert"
} > ${work}/proof.ys

# Prove every matched signal equal by induction from equal states
echo "cpl data proof: proving"
start=$(date +%s)
TMPDIR=/tmp yosys -q -l ${work}/proof.log -s ${work}/proof.ys > /dev/null 2>&1
status=$?
summary=$(grep -E 'Found [0-9]+ \$equiv cells|Of those cells [0-9]+ are proven and [0-9]+ are unproven' ${work}/proof.log \
  | tr -s ' ' | tr '\n' ' ')
echo "cpl data proof: ${summary:-no equivalence summary in ${work}/proof.log}, $(( $(date +%s) - start )) s"
[[ ${status} -eq 0 ]] || fail "unproven signals, see ${work}/proof.log"
grep -q 'Of those cells [0-9]* are proven and 0 are unproven' ${work}/proof.log || fail "no proof summary"
echo "cpl data proof: PASS"
