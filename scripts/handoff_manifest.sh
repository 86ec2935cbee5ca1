#!/usr/bin/env bash
# bmu hand-off manifest
set -uo pipefail

if [[ $# -ne 4 ]]; then
  echo "usage: handoff_manifest.sh OUT ODB SPEF RUN" >&2
  exit 2
fi
out=$1
odb=$2
spef=$3
run=$4

# Name the commit and whether the tree differs from it
commit=$(git rev-parse HEAD) || exit 1
changes=$(git status --porcelain | wc -l)
if [[ ${changes} -eq 0 ]]; then
  tree="clean"
else
  tree="dirty, ${changes} files differ from the commit or are not in it"
fi

# Describe where the views come from
describe() {
  if [[ -f $1 ]]; then
    echo "$1 ($(stat -c %s "$1") bytes, modified $(date -u -r "$1" '+%Y-%m-%d %H:%M:%S UTC'), sha256 $(sha256sum "$1" | cut -c1-16))"
  else
    echo "$1 (missing)"
  fi
}

echo "bmu hand-off views"
echo
echo "run:      ${run}"
echo "commit:   ${commit} (${tree})"
echo "built:    $(date -u '+%Y-%m-%d %H:%M:%S UTC') by make handoff"
echo "database: $(describe "${odb}")"
if [[ ${spef} == placement ]]; then
  echo "spef:     none; the timing reports use parasitics estimated from placement and are no hand-off view"
else
  echo "spef:     $(describe "${spef}"), one extraction serves SS, TT and FF"
fi
for digest in final gds; do
  file=$(dirname "${odb}")/${digest}.digest
  [[ -f ${file} ]] && echo "${digest} stage inputs: digest $(cut -c1-16 "${file}")"
done
echo
echo "View                             Bytes         sha256 (first 16)  Written from"
while read -r file; do
  name=${file#"${out}"/}
  case ${name} in
    layout/bmu.odb) source="routed database, copied" ;;
    layout/bmu.gds) source="GDS of the flow, copied" ;;
    layout/bmu.lef) source="abstract, scripts/abstract_lef.py" ;;
    netlist/bmu.v) source="final netlist without fill, tap and decap cells, copied" ;;
    netlist/bmu_physical.v) source="final netlist with every cell, copied" ;;
    lib/*) source="write_timing_model, one corner a session, model SDC" ;;
    model_sdc/*) source="constraints/ with no driving cell on the clock port" ;;
    sdc/*) source="write_sdc after reading constraints/ at one corner" ;;
    spef/*) source="extraction of the flow, compressed" ;;
    reports/*) source="scripts/handoff_timing.tcl" ;;
    logs/*) source="session log" ;;
    *) source="" ;;
  esac
  printf '%-32s %13s %18s  %s\n' "${name}" "$(stat -c %s "${file}")" "$(sha256sum "${file}" | cut -c1-16)" "${source}"
done < <(find "${out}" -type f ! -name MANIFEST | sort)
