#!/usr/bin/env bash
# usage: model/run_models.sh [build_dir [model.m ...]]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/model}
shift $(( $# > 0 ? 1 : 0 ))
threads=2
limit_s=300

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (rumur is the Debian package rumur)" >&2
    exit 2
  fi
done

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root/model/murphi/cre_msg.m" "$root/model/murphi/cre_pipe.m")
fi
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "run_models: model $model not found" >&2
    exit 2
  fi
done

mkdir -p "$build"
status=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log=$build/$name.log

  # the message model checks progress by its liveness property, because a
  # state with every tag retired rightly has no move left; the pipeline
  # model drains and needs the stuttering check
  case $name in
    cre_msg) deadlock=off ;;
    *) deadlock=stuttering ;;
  esac

  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" "$model" \
       --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model (see $build/$name.rumur.log)"
    status=1
    continue
  fi
  if ! gcc -std=c11 -O2 -mcx16 "$build/$name.c" -o "$build/$name" -lpthread \
       > "$build/$name.gcc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $build/$name.gcc.log)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit_s" "$build/$name" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ $rc -eq 124 ]; then
    echo "FAIL $name: no result within $limit_s s, the model must be cut down"
    status=1
  elif [ $rc -ne 0 ]; then
    echo "FAIL $name: exit code $rc after $seconds s (trace in $log)"
    awk '/error trace for the error/ { found = 1; next }
         found && NF { sub(/^[[:space:]]+/, ""); print "  " $0; exit }
         /liveness property .* violated/ { sub(/^[[:space:]]+/, ""); print "  " $0; exit }' "$log"
    status=1
  elif ! grep -q '^[[:space:]]*No error found\.' "$log" || [ -z "$states" ]; then
    echo "FAIL $name: the verifier's success line or state count is missing in $log"
    status=1
  else
    echo "PASS $name: $states (${seconds} s wall, $threads threads)"
  fi
done
exit $status
