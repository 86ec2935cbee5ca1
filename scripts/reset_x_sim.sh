#!/usr/bin/env bash
# bmu reset simulation for unknown control outputs
# Usage: scripts/reset_x_sim.sh NETLIST [--no-reset]
# --no-reset never asserts rst_core_n, which must make the run fail.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "reset x: FAIL $*"
  exit 1
}

[[ $# -ge 1 && $# -le 2 ]] || fail "usage: scripts/reset_x_sim.sh NETLIST [--no-reset]"
netlist=$1
plusargs=()
work=build/gate/reset_x
if [[ $# -eq 2 ]]; then
  [[ $2 == --no-reset ]] || fail "unknown option $2"
  plusargs=(+no_reset)
  work=build/gate/reset_x_no_reset
fi
[[ -f ${netlist} ]] || fail "no netlist ${netlist}"
for tool in iverilog vvp; do
  command -v ${tool} > /dev/null || fail "${tool} not found"
done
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

# Map the netlist's LVT and SLVT cells to the RVT models
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' ${netlist} > ${work}/netlist.v

# Compile
echo "reset x: compiling ${netlist}"
start=$(date +%s)
iverilog -g2012 -o ${work}/reset.vvp -s reset_x_tb tb/gate/reset_x_tb.v tb/gate/sequential_cells.v \
  "${kit_models[@]}" tb/macros/*.v ${work}/netlist.v > ${work}/compile.log 2>&1 \
  || { grep -m 20 -i error ${work}/compile.log; fail "compile failed, see ${work}/compile.log"; }
echo "reset x: compiled in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
timeout 3600 vvp -n ${work}/reset.vvp "${plusargs[@]}" 2>&1 | tee ${work}/sim.log
status=${PIPESTATUS[0]}
echo "reset x: simulated in $(( $(date +%s) - start )) s"
[[ ${status} -eq 0 ]] || fail "vvp stopped with status ${status}"
grep -q '^reset x: PASS' ${work}/sim.log || fail "the bench gave no PASS line, see ${work}/sim.log"
