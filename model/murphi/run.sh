#!/bin/sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-/var/cache/elkton-ct/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=2
fault=${FAULT:-}
matched=0
status=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL missing tool: $tool"
    exit 2
  fi
done
mkdir -p "$out" || exit 2

# check <model> <configuration> [NAME=value ...]
check() {
  model=$1
  name=$2
  shift 2
  source=$here/$model.m
  if [ ! -f "$source" ]; then
    echo "FAIL $model/$name: missing $source"
    status=1
    return
  fi

  variant=$model-$name
  : > "$out/$variant.sed"
  for setting in "$@"; do
    if ! grep -q "^  ${setting%%=*}: " "$source"; then
      echo "FAIL $model/$name: no constant ${setting%%=*}"
      status=1
      return
    fi
    echo "s/^  ${setting%%=*}: .*;/  ${setting%%=*}: ${setting#*=};/" >> "$out/$variant.sed"
  done
  if [ -n "$fault" ]; then
    constant=$(echo "$fault" | tr 'a-z-' 'A-Z_')
    if ! grep -q "^  $constant: [1-9]" "$source"; then
      return
    fi
    matched=1
    mv "$out/$variant.sed" "$out/$variant-$fault.sed"
    variant=$variant-$fault
    echo "s/^  FAULT: .*;/  FAULT: $constant;/" >> "$out/$variant.sed"
  fi
  if ! sed -f "$out/$variant.sed" "$source" > "$out/$variant.m"; then
    echo "FAIL $model/$name: could not write the variant"
    status=1
    return
  fi

  if ! rumur --quiet --threads $threads --deadlock-detection stuck \
       --output "$out/$variant.c" "$out/$variant.m" > "$out/$variant.rumur.log" 2>&1; then
    echo "FAIL $model/$name: rumur could not translate the model"
    sed -n 1,10p "$out/$variant.rumur.log"
    status=1
    return
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$variant" "$out/$variant.c" -lpthread \
       > "$out/$variant.cc.log" 2>&1; then
    echo "FAIL $model/$name: the verifier did not compile"
    sed -n 1,10p "$out/$variant.cc.log"
    status=1
    return
  fi

  start=$(date +%s)
  timeout $limit "$out/$variant" > "$out/$variant.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$variant.log" | tail -1)
  if [ $code -eq 124 ]; then
    result="FAIL time-out after ${limit}s"
    status=1
  elif [ -z "$states" ] || [ "$states" -eq 0 ]; then
    result="FAIL no states explored"
    status=1
  elif [ $code -eq 0 ] && grep -q "No error found" "$out/$variant.log"; then
    result="pass"
  else
    reason=$(sed -n '/error trace for the error/{n;n;p;q}' "$out/$variant.log" \
      | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: /assertion: /; s/^Invariant \(.*\) failed$/invariant \1/')
    if [ -z "$reason" ]; then
      reason=$(sed -n 's/^[[:space:]]*liveness property \(.*\) violated:.*/liveness \1/p' "$out/$variant.log" | head -1)
    fi
    if [ -z "$reason" ]; then
      reason=$(sed -n 's/^[[:space:]]*cover \(".*"\) not hit$/cover \1 not reached/p' "$out/$variant.log" | head -1)
    fi
    result="FAIL ${reason:-exit code $code}"
    status=1
  fi
  printf '%-9s %-12s %10s states %5ss  %s\n' "$model" "$name" "${states:-?}" "$seconds" "$result"
}

depths="COMMAND_DEPTH=3 RESPONSE_DEPTH=2 WB_DEPTH=3"

check messages misses BUDGET=2 SECOND_BUDGET=1 AGING_PASSES=0 MOVES=0 TIMEOUTS=0 \
  COMMAND_DEPTH=4 RESPONSE_DEPTH=4 WB_DEPTH=4 COVER_SEARCH=true
check messages aging BUDGET=2 SECOND_BUDGET=1 AGING_PASSES=1 MOVES=0 TIMEOUTS=1 \
  COVER_FREED_WAY=true $depths
check messages aging-twice BUDGET=1 SECOND_BUDGET=1 AGING_PASSES=2 MOVES=1 TIMEOUTS=1 \
  COVER_FREED_WAY=true $depths
check messages totals BUDGET=1 SECOND_BUDGET=1 AGING_PASSES=1 MOVES=2 TIMEOUTS=1 $depths
meter="METER=true RECORD_DEPTH=1 $depths"
check messages meter-moves BUDGET=2 SECOND_BUDGET=1 AGING_PASSES=0 MOVES=2 TIMEOUTS=0 \
  COVER_MOVES=true $meter
check messages meter-records BUDGET=1 SECOND_BUDGET=1 AGING_PASSES=2 MOVES=0 TIMEOUTS=1 \
  COVER_RECORDS=true $meter
check messages meter-aging BUDGET=1 SECOND_BUDGET=0 AGING_PASSES=2 MOVES=1 TIMEOUTS=1 \
  COVER_RECORDS=true $meter
check pipeline bank BUDGET=2 SECOND_BUDGET=2 QUEUE_DEPTH=4 MISS_QUEUE_DEPTH=4
check pipeline bank-long BUDGET=3 SECOND_BUDGET=2 QUEUE_DEPTH=5 MISS_QUEUE_DEPTH=5 \
  CHECK_LIVENESS=false

if [ -n "$fault" ] && [ $matched -eq 0 ]; then
  echo "FAIL no model has a fault named $fault"
  status=2
fi
exit $status
