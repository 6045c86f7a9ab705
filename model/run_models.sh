#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
cases=$root/tests/cases/model_broken_rules.txt
threads=4
mode=check

usage() {
  echo "usage: $0 [--broken | --deep] [--threads N]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --broken) mode=broken ;;
    --deep) mode=deep ;;
    --threads) [ $# -ge 2 ] || usage; threads=$2; shift ;;
    *) usage ;;
  esac
  shift
done

# TOOLS

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur is the Debian package of that name)"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# RUN LIST

# Each run is: name, model, verifier threads, time limit in seconds, the
# property that must fail (- for none) and the constants that differ from
# the model's own values, separated by bars.
runs=()
case $mode in
  check)
    runs+=("l2_channel|l2_channel|$threads|300|-|")
    runs+=("l2_channel_one_credit|l2_channel|$threads|300|-|REQ_CREDITS=1")
    runs+=("pipeline|pipeline|$threads|300|-|")
    runs+=("pipeline_short_queue|pipeline|$threads|300|-|OPQ_DEPTH=1")
    runs+=("pipeline_one_alu_lane|pipeline|$threads|300|-|ALU_LANES=1")
    ;;
  deep)
    # About a quarter of an hour, so safety only.
    runs+=("pipeline_two_working|pipeline|$threads|1800|-|WORKING=2 SLOTS=4 LINES=5 PROGRESS=0")
    ;;
  broken)
    # One thread keeps the first error the same from run to run.
    if [ ! -s "$cases" ]; then
      echo "FAIL: tests/cases/model_broken_rules.txt is missing or empty"
      exit 1
    fi
    while read -r model fault expected; do
      case $model in ''|'#'*) continue ;; esac
      runs+=("${model}_fault_$fault|$model|1|300|$expected|FAULT=$fault")
    done < "$cases"
    ;;
esac

# PREPARE

# Copy a model with some of its constants changed, then generate and compile
# its verifier. A constant that the model does not declare is an error, so a
# renamed constant cannot be skipped quietly.
prepare() {
  local name=$1 model=$2 workers=$3 setting key value
  shift 3
  if [ ! -f "$root/model/$model.m" ]; then
    echo "model/$model.m is missing"
    return 1
  fi
  cp "$root/model/$model.m" "$build/$name.m"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key *: " "$build/$name.m"; then
      echo "model/$model.m has no constant $key"
      return 1
    fi
    sed -i "s/^\(  $key *: \)[^;]*;/\1$value;/" "$build/$name.m"
  done
  # Unpacked states cost memory but save about a fifth of the run time.
  if ! rumur --threads "$workers" --pack-state off --set-capacity 268435456 \
       --output "$build/$name.c" "$build/$name.m"; then
    echo "rumur failed"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "cc failed"
    return 1
  fi
}

# The compiler takes about a minute and a half for the pipeline model, so
# the verifiers are built side by side, one compiler per thread.
for run in "${runs[@]}"; do
  IFS='|' read -r name model workers limit expected settings <<< "$run"
  rm -f "$build/$name" "$build/$name.status"
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  # shellcheck disable=SC2086
  (prepare "$name" "$model" "$workers" $settings > "$build/$name.build.log" 2>&1
   echo $? > "$build/$name.status") &
done
wait

# VERIFY

# Sets verdict (pass, error, timeout or crash), message, states and seconds.
verify() {
  local name=$1 limit=$2 rc explored
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  rc=$?
  explored=$(grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$build/$name.log" | tail -1)
  states=$(echo "$explored" | awk '{print $1}')
  seconds=$(echo "$explored" | awk '{print $NF}' | tr -d s)
  message=$(awk '/error trace for the error/ {found = 1; next}
                 found && NF {sub(/^[ \t]+/, ""); print; exit}
                 /liveness property .* violated/ {sub(/^[ \t]+/, ""); print; exit}
                 /not hit/ {sub(/^[ \t]+/, ""); print; exit}' "$build/$name.log")
  if [ $rc -eq 124 ]; then
    verdict=timeout
  elif [ $rc -eq 0 ] && grep -q 'No error found' "$build/$name.log" && [ -n "$states" ]; then
    verdict=pass
  elif [ $rc -ne 0 ] && [ -n "$message" ]; then
    verdict=error
  else
    verdict=crash
  fi
}

report() {
  printf '%-26s %-8s %10s %8s  %s\n' "$@" | tee -a "$build/summary.txt"
}

failures=0
: > "$build/summary.txt"
report run result states seconds note

for run in "${runs[@]}"; do
  IFS='|' read -r name model workers limit expected settings <<< "$run"
  if [ "$(cat "$build/$name.status" 2> /dev/null)" != 0 ]; then
    report "$name" fail - - "not built, see build/model/$name.build.log"
    failures=$((failures + 1))
    continue
  fi
  verify "$name" "$limit"
  if [ "$expected" = - ] && [ "$verdict" = pass ]; then
    report "$name" pass "$states" "$seconds" "${settings:-as written}"
  elif [ "$expected" != - ] && [ "$verdict" = error ] && [[ "$message" == *"$expected"* ]]; then
    report "$name" caught "$states" "$seconds" "$message"
  else
    [ "$expected" = - ] || message="${message:-no error}, expected: $expected"
    report "$name" "$verdict" "${states:--}" "${seconds:--}" "${message:-see build/model/$name.log}"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures run(s), logs in build/model/"
  exit 1
fi
echo "PASS"
