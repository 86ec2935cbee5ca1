#!/usr/bin/env bash
# bmu MBIST fail groups per macro type on a netlist
# Usage: scripts/mbist_faults.sh NETLIST [--wrong-group]
# Each macro type in turn returns one wrong bit, and exactly its group must fail. --wrong-group expects the
# next group instead, which must make every faulty run and the script fail.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "mbist faults: FAIL $*"
  exit 1
}

[[ $# -ge 1 && $# -le 2 ]] || fail "usage: scripts/mbist_faults.sh NETLIST [--wrong-group]"
netlist=$1
wrong=0
work=build/gate/mbist_faults
if [[ $# -eq 2 ]]; then
  [[ $2 == --wrong-group ]] || fail "unknown option $2"
  wrong=1
  work=build/gate/mbist_faults_wrong
fi
[[ -f ${netlist} ]] || fail "no netlist ${netlist}"
for tool in iverilog vvp; do
  command -v ${tool} > /dev/null || fail "${tool} not found"
done
jobs=${MBIST_JOBS:-3}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_models=(
  ${cells}/asap7sc7p5t_AO_RVT_TT_201020.v
  ${cells}/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  ${cells}/asap7sc7p5t_OA_RVT_TT_201020.v
  ${cells}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
)
for model in "${kit_models[@]}"; do
  [[ -f ${model} ]] || fail "no cell model ${model}"
done
rm -rf ${work}
mkdir -p ${work}

# Fail group of each case, as MBIST_STATUS[7:4] orders them
cases=(none fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46)
declare -A group=(
  [none]=0000
  [fakeram_256x128]=0001
  [fakeregfile_128x64]=0010
  [fakeregfile_64x64]=0010
  [fakeram_256x64]=0100
  [fakeram7_256x32]=0100
  [fakeram_32x46]=1000
)
if [[ ${wrong} -eq 1 ]]; then
  group=(
    [none]=0000
    [fakeram_256x128]=0010
    [fakeregfile_128x64]=0100
    [fakeregfile_64x64]=0100
    [fakeram_256x64]=1000
    [fakeram7_256x32]=1000
    [fakeram_32x46]=0001
  )
fi

# Map the netlist's LVT and SLVT cells to the RVT models
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' ${netlist} > ${work}/netlist.v

# Compile once for every case
echo "mbist faults: compiling ${netlist}"
start=$(date +%s)
iverilog -g2012 -o ${work}/mbist.vvp -s mbist_fault_tb tb/gate/mbist_fault_tb.v tb/gate/sequential_cells.v \
  "${kit_models[@]}" tb/macros/*.v ${work}/netlist.v > ${work}/compile.log 2>&1 \
  || { grep -m 20 -i error ${work}/compile.log; fail "compile failed, see ${work}/compile.log"; }
echo "mbist faults: compiled in $(( $(date +%s) - start )) s"

# Run one case and note its time
run_case() {
  local name=$1
  local log=${work}/${name}.log
  local begin=$(date +%s)
  timeout 3600 vvp -n ${work}/mbist.vvp +macro_fault=${name} +expect_fail=${group[${name}]} > ${log} 2>&1
  echo "status $? seconds $(( $(date +%s) - begin ))" >> ${log}
}

# Run the cases, a few at a time
echo "mbist faults: ${#cases[@]} cases, ${jobs} at a time"
running=0
for name in "${cases[@]}"; do
  run_case ${name} &
  running=$((running + 1))
  if [[ ${running} -ge ${jobs} ]]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Judge every case by its log
passed=0
failed=0
for name in "${cases[@]}"; do
  log=${work}/${name}.log
  seconds=$(awk '/^status/ {print $4}' ${log})
  status=$(awk '/^status/ {print $2}' ${log})
  result=$(grep -m 1 -E '^mbist fault: (PASS|FAIL)' ${log})
  groups=$(grep -m 1 -o 'MBIST_STATUS [0-9a-fx]*' ${log})
  if [[ ${status} == 0 && ${result} == "mbist fault: PASS"* ]]; then
    passed=$((passed + 1))
    echo "mbist faults: ${name} passed, expected ${group[${name}]}, ${groups:-no status}, ${seconds} s"
  else
    failed=$((failed + 1))
    echo "mbist faults: ${name} FAILED, expected ${group[${name}]}, ${groups:-no status}, ${seconds:-?} s, see ${log}"
    grep -E '^mbist fault: ' ${log} | grep -v -E 'cycle [0-9]+, status' | tail -4 | sed 's/^/    /'
  fi
done
echo "mbist faults: ${passed} passed, ${failed} failed"
[[ ${failed} -eq 0 && ${passed} -eq ${#cases[@]} ]] || fail "${failed} of ${#cases[@]} cases"
echo "mbist faults: PASS"
