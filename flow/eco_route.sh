#!/bin/bash
# bmu ECO routing with restarts: runs flow/eco_route.tcl until it routes, at most four times.
# When the router stops with DRT-1231 (a pin without an access point), the pin's cell is added to
# BMU_ACCESS_CELLS (which may name cells from the start) and the session starts again from the repaired database, so that the cell's nets are routed
# afresh with the changed nets. Any other failure, or a DRT-1231 that names a cell already listed, stops it.
# Usage: flow/eco_route.sh LOG_STEM [VAR=VALUE...] OPENROAD_COMMAND... (run through env)
set -u
stem=$1
shift
cells=${BMU_ACCESS_CELLS:-}
stage=$(basename "$stem")
for attempt in 1 2 3 4; do
  log=${stem}_$attempt.log
  echo "flow: ${stage}, attempt $attempt${cells:+, with the nets of $cells}"
  start=$(date +%s)
  if env BMU_ACCESS_CELLS="$cells" "$@" > "$log" 2>&1; then
    echo "${stage} $(( $(date +%s) - start )) s (attempt $attempt)" | tee -a "$(dirname "$stem")/runtimes.txt"
    grep -h '^eco_route: ' "$log"
    exit 0
  fi
  pin=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | tail -1 | awk '{print $3}')
  if [ -z "$pin" ]; then
    tail -20 "$log"
    echo "flow: ${stage} failed, see $log"
    exit 1
  fi
  cell=${pin%/*}
  case " $cells " in
    *" $cell "*) echo "flow: ${stage}: $pin has no access point again, see $log"; exit 1 ;;
  esac
  echo "flow: ${stage}: $pin has no access point (DRT-1231), attempt $attempt"
  cells="$cells $cell"
done
echo "flow: ${stage} did not route in four attempts"
exit 1
