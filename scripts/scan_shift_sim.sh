#!/usr/bin/env bash
# bmu scan shift simulation
# Usage: scripts/scan_shift_sim.sh NETLIST CHAINS [--swap]
# --swap exchanges the scan inputs of two neighbouring flops of chain 0 in the simulated copy, which
# must make the run fail.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan shift: FAIL $*"
  exit 1
}

[[ $# -ge 2 && $# -le 3 ]] || fail "usage: scripts/scan_shift_sim.sh NETLIST CHAINS [--swap]"
netlist=$1
chains=$2
swap=0
if [[ $# -eq 3 ]]; then
  [[ $3 == --swap ]] || fail "unknown option $3"
  swap=1
fi
[[ -f ${netlist} ]] || fail "no netlist ${netlist}"
[[ -f ${chains} ]] || fail "no chain list ${chains}"
for tool in iverilog vvp; do
  command -v ${tool} > /dev/null || fail "${tool} not found"
done
python=${PYTHON_EXE:-/opt/eda/bin/python3}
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

work=build/gate/scan_shift
[[ ${swap} -eq 1 ]] && work=build/gate/scan_shift_swap
rm -rf ${work}
mkdir -p ${work}

# Read the chain lengths
# Every chain 0 to 15 must be listed with positions 0, 1, 2 and so on.
awk -v out=${work}/lengths.mem '
  /^#/ || NF == 0 { next }
  NF != 3 { print "scan shift: FAIL line " NR " of the chain list has " NF " fields"; bad = 1; exit }
  {
    if ($2 != count[$1] + 0) { print "scan shift: FAIL chain " $1 " position " $2 " out of order"; bad = 1; exit }
    count[$1]++
  }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in count)) { print "scan shift: FAIL chain " chain " missing"; exit 1 }
      printf "%x\n", count[chain] > out
      lengths = lengths " " count[chain]
    }
    if (length(count) != 16) { print "scan shift: FAIL " length(count) " chains listed, not 16"; exit 1 }
    print "scan shift: chain lengths" lengths
  }' ${chains} || exit 1

# Map the netlist's LVT and SLVT cells to the RVT models
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' ${netlist} > ${work}/netlist.v
if [[ ${swap} -eq 1 ]]; then
  ${python} scripts/scan_swap_links.py ${work}/netlist.v ${chains} || fail "could not swap two links"
fi

# Compile
echo "scan shift: compiling ${netlist}"
start=$(date +%s)
iverilog -g2012 -o ${work}/shift.vvp -s scan_shift_tb tb/gate/scan_shift_tb.v tb/gate/sequential_cells.v \
  "${kit_models[@]}" tb/macros/*.v ${work}/netlist.v > ${work}/compile.log 2>&1 \
  || { grep -m 20 -i error ${work}/compile.log; fail "compile failed, see ${work}/compile.log"; }
echo "scan shift: compiled in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
timeout 7200 vvp -n ${work}/shift.vvp +lengths=${work}/lengths.mem 2>&1 | tee ${work}/sim.log
status=${PIPESTATUS[0]}
echo "scan shift: simulated in $(( $(date +%s) - start )) s"
[[ ${status} -eq 0 ]] || fail "vvp stopped with status ${status}"
grep -q '^scan shift: PASS' ${work}/sim.log || fail "the bench gave no PASS line, see ${work}/sim.log"
