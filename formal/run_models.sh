#!/bin/bash
# Protocol model checks

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
threads=4
limit=300

# run every model unless some are named
models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(bmu_messages bmu_pipeline)
fi

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1

failed=0
for model in "${models[@]}"; do
  source=$root/formal/$model.m
  if [[ $model == *.m ]]; then
    source=$(realpath "$model")
    model=$(basename "$model" .m)
  fi
  if [ ! -f "$source" ]; then
    echo "model: $source not found" >&2
    failed=1
    continue
  fi

  # generate and compile the verifier
  echo "model $model: generating C"
  if ! rumur --threads $threads --deadlock-detection stuck --colour off \
       --output "$out/$model.c" "$source"; then
    echo "model $model: FAIL (rumur)"
    failed=1
    continue
  fi
  echo "model $model: compiling"
  if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
    echo "model $model: FAIL (compile)"
    failed=1
    continue
  fi

  # check, showing a sample of the progress lines
  echo "model $model: checking with $threads threads, limit ${limit}s"
  start=$(date +%s)
  timeout $limit "$out/$model" 2>&1 | tee "$out/$model.log" \
    | awk '/states explored/ { if (++explored % 100 == 1) print; next }
           /liveness constraints proved/ { if (++proved % 20 == 1) print; next }
           { print }'
  status=$?
  elapsed=$(( $(date +%s) - start ))
  if [ $status -eq 124 ]; then
    echo "model $model: FAIL (over ${limit}s)"
    failed=1
  elif [ $status -ne 0 ]; then
    echo "model $model: FAIL (exit $status, see $out/$model.log)"
    failed=1
  elif ! grep -q "No error found" "$out/$model.log"; then
    echo "model $model: FAIL (no result in $out/$model.log)"
    failed=1
  else
    echo "model $model: PASS in ${elapsed}s"
  fi
done

exit $failed
