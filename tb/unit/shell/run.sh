#!/bin/bash
# builds and runs the shell unit tests; output under /var/cache/elkton-ct/shell
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${SHELL_BUILD:-/var/cache/elkton-ct/shell/unit}
rtl=${SHELL_RTL:-$root/rtl}
passed=0
failed=0

result() {
  local name=$1 log=$2
  if grep -q "^1 passed, 0 failed" "$log"; then
    echo "$name: passed, $(grep checks "$log")"
    passed=$((passed + 1))
  else
    echo "$name: FAILED, see $log"
    grep -v "^-" "$log" | tail -15
    failed=$((failed + 1))
  fi
}

verilate() {
  local name=$1
  shift
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$build/$name" --top-module "$name" -o "$name" -CFLAGS -O2 "$@" \
      > "$build/$name/build.log" 2>&1; then
    echo "$name: build failed, see $build/$name/build.log"
    failed=$((failed + 1))
    return
  fi
  "$build/$name/$name" > "$build/$name/run.log" 2>&1
  result "$name" "$build/$name/run.log"
}

icarus() {
  local name=$1
  shift
  mkdir -p "$build/icarus_$name"
  if ! iverilog -g2012 -o "$build/icarus_$name/$name.vvp" -s "$name" "$@" > "$build/icarus_$name/build.log" 2>&1; then
    echo "$name (icarus): build failed, see $build/icarus_$name/build.log"
    failed=$((failed + 1))
    return
  fi
  vvp -n "$build/icarus_$name/$name.vvp" > "$build/icarus_$name/run.log" 2>&1
  result "$name (icarus)" "$build/icarus_$name/run.log"
}

primitives="$rtl/top/clocks.sv $rtl/sim/DCCA.sv $rtl/sim/EHXPLLL.sv $rtl/sim/IDDRX1F.sv $rtl/sim/ODDRX1F.sv $here/tb_primitives.sv"
supervisor="$root/rtl/lib/sync_bit.sv $rtl/top/supervisor.sv $here/tb_supervisor.sv"
host="$root/rtl/ct_pkg.sv $root/rtl/lib/sync_bit.sv $rtl/top/transmit_counters.sv $rtl/top/statistics.sv $rtl/top/qspi_front.sv \
  $root/rtl/sim/IFS1P3BX.sv $root/rtl/sim/OFS1P3BX.sv $rtl/top/mdio_master.sv $rtl/top/registers.sv $here/tb_host_port.sv"
qspi_cut="$root/rtl/ct_pkg.sv $root/rtl/lib/sync_bit.sv $rtl/top/transmit_counters.sv $rtl/top/statistics.sv $rtl/top/qspi_front.sv \
  $root/rtl/sim/IFS1P3BX.sv $root/rtl/sim/OFS1P3BX.sv $rtl/top/mdio_master.sv $rtl/top/registers.sv $here/tb_qspi_cut.sv"
statistics="$root/rtl/ct_pkg.sv $root/rtl/lib/sync_bit.sv $rtl/top/transmit_counters.sv $rtl/top/statistics.sv \
  $rtl/top/mdio_master.sv $rtl/top/registers.sv $here/tb_statistics.sv"
mdio="$root/rtl/lib/sync_bit.sv $rtl/top/mdio_master.sv $here/tb_mdio_master.sv"
statistics_reset="$root/rtl/ct_pkg.sv $root/rtl/lib/sync_bit.sv $rtl/top/transmit_counters.sv $rtl/top/statistics.sv \
  $rtl/top/mdio_master.sv $rtl/top/registers.sv $here/tb_statistics_reset.sv"

tests=${*:-tb_primitives tb_host_port tb_qspi_cut tb_statistics tb_statistics_reset tb_supervisor tb_mdio_master}
for t in $tests; do
  case $t in
    tb_primitives)
      verilate tb_primitives $primitives
      icarus tb_primitives $primitives ;;
    tb_host_port) verilate tb_host_port $host ;;
    tb_qspi_cut) verilate tb_qspi_cut $qspi_cut ;;
    tb_statistics) verilate tb_statistics $statistics ;;
    tb_statistics_reset) verilate tb_statistics_reset $statistics_reset ;;
    tb_supervisor) verilate tb_supervisor $supervisor ;;
    tb_mdio_master) verilate tb_mdio_master $mdio ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
