#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${CTX_BUILD:-/var/cache/elkton-ct/ctx}
rtl=${CTX_RTL:-$root/rtl}
passed=0
failed=0

run() {
  local name=$1
  shift
  mkdir -p "$build/$name"
  if ! verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --Mdir "$build/$name" --top-module "$name" -o "$name" -CFLAGS -O2 "$@" \
      > "$build/$name/build.log" 2>&1; then
    echo "$name: build failed, see $build/$name/build.log"
    failed=$((failed + 1))
    return
  fi
  if "$build/$name/$name" > "$build/$name/run.log" 2>&1 && grep -q "^1 passed, 0 failed" "$build/$name/run.log"; then
    echo "$name: passed"
    passed=$((passed + 1))
  else
    echo "$name: FAILED, see $build/$name/run.log"
    grep -v "^-" "$build/$name/run.log" | tail -15
    failed=$((failed + 1))
  fi
}

common="$rtl/ct_pkg.sv $here/firewall_reference.sv"
ctx="$rtl/ctx/entry_ram.sv $rtl/ctx/firewall_engine.sv $rtl/ctx/bank.sv"

tests=${*:-tb_firewall_engine tb_bank tb_ctx_core}
for t in $tests; do
  case $t in
    tb_firewall_engine) run $t $common $rtl/ctx/firewall_engine.sv $here/tb_firewall_engine.sv ;;
    tb_bank) run $t $common $ctx $here/tb_bank.sv ;;
    tb_ctx_core) run $t $common $ctx $rtl/ctx/ctx_fifo.sv $rtl/ctx/verdict_reorder.sv $rtl/ctx/ctx_core.sv \
                   $here/cold_unit_stub.sv $here/tb_ctx_core.sv ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
