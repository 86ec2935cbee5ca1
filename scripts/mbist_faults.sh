#!/usr/bin/env bash
# bmu MBIST fail groups
# Usage: scripts/mbist_faults.sh NETLIST|rtl [--wrong-group]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "mbist faults: FAIL $*"
  exit 1
}

[[ $# -ge 1 && $# -le 2 ]] || fail "usage: scripts/mbist_faults.sh NETLIST|rtl [--wrong-group]"
netlist=$1
wrong=0
work=build/gate/mbist_faults
[[ ${netlist} == rtl ]] && work=build/gate/mbist_faults_rtl
if [[ $# -eq 2 ]]; then
  [[ $2 == --wrong-group ]] || fail "unknown option $2"
  wrong=1
  work=${work}_wrong
fi
[[ ${netlist} == rtl || -f ${netlist} ]] || fail "no netlist ${netlist}"
tools=(iverilog vvp)
[[ ${netlist} == rtl ]] && tools=(verilator)
for tool in "${tools[@]}"; do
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
# Every macro of a type is faulty in the type cases, one frame-store instance in the bank cases.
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
declare -A plusarg=()
for name in "${cases[@]}"; do
  plusarg[${name}]="+macro_fault=${name}"
done
for bank in 0 1 2 3 4 5; do
  for half in lo hi; do
    name=bank${bank}_${half}
    cases+=(${name})
    group[${name}]=0001
    plusarg[${name}]="+macro_fault_at=g_bank[${bank}].u_half_${half}."
  done
done

# Expect the next group with --wrong-group, which every faulty case must then fail
if [[ ${wrong} -eq 1 ]]; then
  for name in "${cases[@]}"; do
    case ${group[${name}]} in
      0001) group[${name}]=0010 ;;
      0010) group[${name}]=0100 ;;
      0100) group[${name}]=1000 ;;
      1000) group[${name}]=0001 ;;
    esac
  done
fi

# Compile once for every case
start=$(date +%s)
if [[ ${netlist} == rtl ]]; then
  # Icarus does not read the RTL's struct literals, so the RTL runs in Verilator
  echo "mbist faults: compiling the RTL"
  rtl=$(${PYTHON_EXE:-python3} -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  verilator --binary --timing -j 1 --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module mbist_fault_tb --Mdir ${work}/obj -o mbist tb/gate/mbist_fault_tb.v tb/gate/sequential_cells.v \
    "${kit_models[@]}" tb/macros/*.v ${rtl} > ${work}/compile.log 2>&1 \
    || { grep -m 20 -i error ${work}/compile.log; fail "compile failed, see ${work}/compile.log"; }
  simulator=(${work}/obj/mbist)
else
  # Map the netlist's LVT and SLVT cells to the RVT models
  sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' ${netlist} > ${work}/netlist.v
  echo "mbist faults: compiling ${netlist}"
  iverilog -g2012 -o ${work}/mbist.vvp -s mbist_fault_tb tb/gate/mbist_fault_tb.v tb/gate/sequential_cells.v \
    "${kit_models[@]}" tb/macros/*.v ${work}/netlist.v > ${work}/compile.log 2>&1 \
    || { grep -m 20 -i error ${work}/compile.log; fail "compile failed, see ${work}/compile.log"; }
  simulator=(vvp -n ${work}/mbist.vvp)
fi
echo "mbist faults: compiled in $(( $(date +%s) - start )) s"

# Run one case and note its time
run_case() {
  local name=$1
  local log=${work}/${name}.log
  local begin=$(date +%s)
  timeout 3600 "${simulator[@]}" "${plusarg[${name}]}" +expect_fail=${group[${name}]} > ${log} 2>&1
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
# A bank case must make exactly one macro faulty, which its model reports.
passed=0
failed=0
for name in "${cases[@]}"; do
  log=${work}/${name}.log
  seconds=$(awk '/^status/ {print $4}' ${log})
  status=$(awk '/^status/ {print $2}' ${log})
  result=$(grep -m 1 -E '^mbist fault: (PASS|FAIL)' ${log})
  groups=$(grep -m 1 -o 'MBIST_STATUS [0-9a-fx]*' ${log})
  faulty=$(grep -c '^macro fault: .* faulty$' ${log})
  expect_faulty=0
  [[ ${name} == bank* ]] && expect_faulty=1
  if [[ ${status} == 0 && ${result} == "mbist fault: PASS"* && ${faulty} -eq ${expect_faulty} ]]; then
    passed=$((passed + 1))
    echo "mbist faults: ${name} passed, expected ${group[${name}]}, ${groups:-no status}, ${seconds} s"
  else
    failed=$((failed + 1))
    echo "mbist faults: ${name} FAILED, expected ${group[${name}]}, ${groups:-no status}, ${faulty} instances" \
      "reported faulty (expected ${expect_faulty}), ${seconds:-?} s, see ${log}"
    grep -E '^mbist fault: ' ${log} | grep -v -E 'cycle [0-9]+, status' | tail -4 | sed 's/^/    /'
  fi
done
echo "mbist faults: ${passed} passed, ${failed} failed"
[[ ${failed} -eq 0 && ${passed} -eq ${#cases[@]} ]] || fail "${failed} of ${#cases[@]} cases"
echo "mbist faults: PASS"
