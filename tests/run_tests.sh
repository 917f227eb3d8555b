#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-/var/cache/elkton-ct}/tb
case_timeout=${CASE_TIMEOUT:-900}
jobs=${TEST_JOBS:-2}
known_list=${KNOWN_MISSES:-$root/tests/known_misses.txt}
mkdir -p "$build/logs"

passed=0
failed=0
missed=0
declare -A miss_reason=()
declare -A ran=()

# every process started below this script, deepest first
stop_all() {
  local child
  for child in $(pgrep -P "$1"); do
    stop_all "$child"
    kill -TERM "$child" 2>/dev/null
  done
}

# a listed test reports MISS while it fails and fails the run once it passes;
# with FAIL_FAST set the first failure ends the run, for the planted faults
result() {
  ran[$2]=1
  if [ -n "${miss_reason[$2]+set}" ]; then
    if [ "$1" = PASS ]; then
      failed=$((failed + 1))
      echo "UNEXPECTED PASS $2"
    else
      missed=$((missed + 1))
      echo "MISS $2 (${miss_reason[$2]})"
    fi
    return
  fi
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  echo "$1 $2${3:+ ($3)}"
  if [ "$1" != PASS ] && [ -n "${FAIL_FAST:-}" ]; then
    echo "FAIL_FAST set, the run stops at its first failure"
    stop_all $$
    echo "$passed passed, $failed failed, the rest not run"
    exit 1
  fi
}

finish() {
  if [ "${1:-}" = complete ]; then
    for name in "${!miss_reason[@]}"; do
      if [ -z "${ran[$name]+set}" ]; then
        failed=$((failed + 1))
        echo "FAIL known misses ($name is not a test)"
      fi
    done
  fi
  echo "$missed known misses"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

# one build directory per run
exec 9>"$build/lock"
if ! flock -n 9; then
  result FAIL "build directory" "$build is in use by another run"
  finish
fi
rm -f "$build"/logs/*.log

# known misses
if [ ! -f "$known_list" ]; then
  result FAIL "known misses" "$known_list missing"
  finish
fi
while read -r name reason; do
  [ -z "$name" ] && continue
  if [ -z "$reason" ] || [ -n "${miss_reason[$name]+set}" ]; then
    result FAIL "known misses" "cannot read the line for $name"
    finish
  fi
  miss_reason[$name]=$reason
done < "$known_list"

# tools
for tool in verilator g++ timeout make flock xargs pgrep; do
  if ! command -v "$tool" >/dev/null; then
    result FAIL "tools" "$tool not found"
    finish
  fi
done

lint="-Wall -Wno-WIDTH -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL -Wno-ZERODLY"
cflags="-std=c++17 -O2 -I$root/model/ref"
make_flags="OPT_FAST=-O2 OPT_SLOW=-O1"

# reference model
if ! bash "$root/model/ref/build.sh" "$build/ref" >"$build/logs/ref.log" 2>&1; then
  result FAIL "build reference model" "see $build/logs/ref.log"
  finish
fi
if "$build/ref/test_model" >"$build/logs/ref_unit.log" 2>&1 && grep -q " passed, 0 failed$" "$build/logs/ref_unit.log"; then
  result PASS "reference model unit tests" "$(tail -1 "$build/logs/ref_unit.log")"
else
  result FAIL "reference model unit tests" "see $build/logs/ref_unit.log"
fi

# the three builds run side by side, the top-level one with the most jobs
rtl=""
for folder in lib sim port ctx sdram top; do
  rtl="$rtl $(ls "$root"/rtl/$folder/*.sv 2>/dev/null | tr '\n' ' ')"
done
waivers=$(ls "$root"/rtl/*/*.vlt "$root"/tb/*.vlt 2>/dev/null | tr "\n" " ")
rm -f "$build"/*.status
small_jobs=$(( jobs > 2 ? 2 : 1 ))

build_in_background() {
  name=$1
  shift
  ( "$@" >"$build/logs/${name}_build.log" 2>&1
    echo $? > "$build/$name.status" ) &
}

built() {
  wait "$1"
  [ "$(cat "$build/$2.status" 2>/dev/null)" = 0 ]
}

# the firewall and meter images of the top-level testbench
for image in top top_meter; do
  if [ -f "$root/rtl/top/elkton_ct_top.sv" ]; then
    build_in_background $image verilator --binary --timing --assert $lint -Wno-fatal --top-module tb_top $waivers \
      -GMETER=$([ $image = top_meter ] && echo 1 || echo 0) \
      "$root/rtl/ct_pkg.sv" $rtl \
      "$root/tb/sdram_model.sv" "$root/tb/rgmii_source.sv" "$root/tb/rgmii_sink.sv" "$root/tb/qspi_host.sv" \
      "$root/tb/mdio_phy.sv" \
      "$root/tb/tb_top.sv" "$root/tb/harness.cpp" \
      -CFLAGS "$cflags" -LDFLAGS "$build/ref/libct_model.a" -MAKEFLAGS "$make_flags" \
      -Mdir "$build/$image" -j "$jobs"
  else
    ( exit 1 ) &
  fi
  eval ${image}_build=\$!
done

build_in_background sdram_check verilator --binary --timing $lint -O3 --top-module sdram_check_test \
  "$root/tb/sdram_model.sv" "$root/tb/sdram_check_test.sv" \
  -MAKEFLAGS "$make_flags" -Mdir "$build/sdram_check" -j $small_jobs
sdram_check_build=$!

build_in_background loopback verilator --binary --timing $lint --top-module tb_loopback \
  "$root/tb/rgmii_source.sv" "$root/tb/rgmii_sink.sv" "$root/tb/qspi_host.sv" "$root/tb/qspi_stub.sv" \
  "$root/tb/tb_loopback.sv" "$root/tb/harness.cpp" \
  -CFLAGS "$cflags" -LDFLAGS "$build/ref/libct_model.a" -MAKEFLAGS "$make_flags" \
  -Mdir "$build/loopback" -j $small_jobs
loopback_build=$!

# unit tests, beside the builds
build_in_background unit_shell env SHELL_BUILD="$build/unit/shell" SHELL_RTL="$root/rtl" \
  bash "$root/tb/unit/shell/run.sh"
unit_shell_run=$!
build_in_background unit_ctx env CTX_BUILD="$build/unit/ctx" CTX_RTL="$root/rtl" \
  bash "$root/tb/unit/ctx/run.sh"
unit_ctx_run=$!
build_in_background unit_meter env METER_BUILD="$build/unit/meter" METER_RTL="$root/rtl" \
  bash "$root/tb/unit/meter/run.sh"
unit_meter_run=$!
build_in_background unit_cold env COLD_BUILD="$build/unit/cold" bash "$root/tb/unit/cold/run.sh"
unit_cold_run=$!
build_in_background unit_port env PORT_BUILD="$build/unit/port" PORT_RTL="$root/rtl" \
  bash "$root/tb/unit/port/run.sh"
unit_port_run=$!
build_in_background policer bash "$root/scripts/test_policer_vectors.sh" "$build/policer"
policer_run=$!
build_in_background unit_sdram env COLD_BUILD="$build/unit/cold" SDRAM_RTL="$root/rtl" \
  bash "$root/tb/unit/cold/run_subsystem.sh"
unit_sdram_run=$!

# sdram model checks, each scenario must trip exactly its own check
if built $sdram_check_build sdram_check; then
  for scenario in good powerup init mode tmrd trfc trcd trp tras tras_max trc trrd twr refresh \
      bank_state activate_open address bus cke setup hold; do
    log=$build/logs/sdram_check_$scenario.log
    timeout 120 "$build/sdram_check/Vsdram_check_test" +scenario=$scenario +verilator+error+limit+100000 \
      >"$log" 2>&1
    if [ $? -eq 0 ] && grep -q "^PASS sdram_check $scenario\$" "$log"; then
      result PASS "sdram_check_$scenario"
    else
      result FAIL "sdram_check_$scenario" "see $log"
    fi
  done
else
  result FAIL "build sdram_check_test" "see $build/logs/sdram_check_build.log"
fi

# bench self-check: drivers, monitors and host model against each other
benches=$(ls "$root"/tests/cases/bench_*.case 2>/dev/null)
if ! built $loopback_build loopback; then
  result FAIL "build tb_loopback" "see $build/logs/loopback_build.log"
elif [ -z "$benches" ]; then
  result FAIL "bench cases" "no tests/cases/bench_*.case"
else
  for file in $benches; do
    name=$(basename "$file" .case)
    log=$build/logs/$name.log
    timeout 300 "$build/loopback/Vtb_loopback" +case="$file" +test="$name" >"$log" 2>&1
    if [ $? -eq 0 ] && grep -q "^PASS $name\$" "$log"; then
      result PASS "$name"
    else
      result FAIL "$name" "$(grep -m1 '^ERROR\|^FAIL' "$log" || echo "see $log")"
    fi
  done

  # egress rules of the sink: whole frames pass, and each planted fault
  # fails with its own error first
  rule_cases=$(ls "$root"/tests/cases/sink_rules/*.case 2>/dev/null)
  [ -n "$rule_cases" ] || result FAIL "sink rules" "no tests/cases/sink_rules/*.case"
  for file in $rule_cases; do
    name=sink_rules_$(basename "$file" .case)
    log=$build/logs/$name.log
    expected=$(sed -n 's/^# expect: //p' "$file")
    timeout 300 "$build/loopback/Vtb_loopback" +case="$file" +test="$name" +egress_rules >"$log" 2>&1
    status=$?
    first=$(grep -m1 '^ERROR' "$log")
    if [ -z "$expected" ]; then
      if [ $status -eq 0 ] && grep -q "^PASS $name\$" "$log"; then
        result PASS "$name"
      else
        result FAIL "$name" "${first:-see $log}"
      fi
    elif grep -q "^FAIL $name\$" "$log" && [[ "$first" == *"$expected"* ]]; then
      result PASS "$name" "fails on $expected"
    else
      result FAIL "$name" "expected a failure on \"$expected\", got ${first:-none}, see $log"
    fi
  done
fi

# unit tests, one result per expected line of each runner
unit_result() {
  local runner=$1 name=$2 pattern=$3
  local log=$build/logs/${runner}_build.log
  if grep -q "$pattern" "$log"; then
    result PASS "$name"
  else
    result FAIL "$name" "no passing line in $log"
  fi
}
wait $unit_shell_run
for t in tb_primitives tb_host_port tb_qspi_cut tb_statistics tb_statistics_reset tb_supervisor tb_mdio_master; do
  unit_result unit_shell "$t" "^$t: passed"
done
unit_result unit_shell "tb_primitives (icarus)" "^tb_primitives (icarus): passed"
wait $unit_ctx_run
for t in tb_firewall_engine tb_bank tb_ctx_core; do
  unit_result unit_ctx "$t" "^$t: passed\$"
done
wait $unit_meter_run
for t in tb_meter_bank tb_meter_registers tb_meter_records; do
  unit_result unit_meter "$t" "^$t: passed\$"
done
wait $unit_cold_run
for seed in 1 2 3 4 5 6; do
  unit_result unit_cold "cold_unit_test seed $seed" "^PASS seed $seed\$"
done
unit_result unit_cold "cold_unit_test meter" "^PASS meter\$"
wait $unit_port_run
for seed in 1 2 3 4; do
  unit_result unit_port "port_pair_tb seed $seed" "^port_pair_tb seed $seed: passed\$"
done
wait $policer_run
unit_result policer "policer vectors" "^policer vectors: passed"
wait $unit_sdram_run
for run in "sdram_chip 157.5" "sdram_model 157.5" "sdram_chip 165" "sdram_model 165"; do
  unit_result unit_sdram "sdram_subsystem_test $run degrees" "^PASS $run degrees\$"
done

# design tests
cases=$(ls "$root"/tests/cases/*.case 2>/dev/null | grep -v '/bench_')

# CASES names a subset of the design cases, for a quick run during work
if [ -n "${CASES:-}" ]; then
  selected=""
  for name in $CASES; do
    if [ "${name#bench_}" != "$name" ]; then
      # bench cases run on the loopback bench above, never on the design
      result FAIL "$name" "bench case named in CASES; it runs on the loopback bench in every run"
    elif [ -f "$root/tests/cases/$name.case" ]; then
      selected="$selected $root/tests/cases/$name.case"
    else
      result FAIL "$name" "no tests/cases/$name.case"
    fi
  done
  cases=$selected
fi
if [ -z "$cases" ]; then
  result FAIL "design cases" "no case files"
  finish
fi

# a case that says "needs meter" runs on the meter image, every other case on
# the firewall image; a case without its image's build fails unrun
runnable=""
for image in top top_meter; do
  build_var=${image}_build
  if built ${!build_var} $image; then
    touch "$build/$image.ready"
    continue
  fi
  rm -f "$build/$image.ready"
  reason="see $build/logs/${image}_build.log"
  [ -f "$root/rtl/top/elkton_ct_top.sv" ] || reason="rtl/top/elkton_ct_top.sv missing"
  result FAIL "build tb_top ($([ $image = top_meter ] && echo meter || echo firewall) image)" "$reason"
done
for file in $cases; do
  image=top
  grep -q '^needs meter' "$file" && image=top_meter
  if [ -f "$build/$image.ready" ]; then
    runnable="$runnable $file"
  else
    result FAIL "$(basename "$file" .case)" "not run, no $image testbench build"
  fi
done
cases=$runnable
if [ -z "$cases" ]; then
  finish
fi

# a case that declares "phases N" runs once for each phase, as NAME_phaseK
runs=""
for file in $cases; do
  phases=$(sed -n 's/^phases  *\([0-9][0-9]*\) *$/\1/p' "$file")
  if [ -z "$phases" ]; then
    runs="$runs $file"
    continue
  fi
  for ((phase = 0; phase < phases; phase++)); do runs="$runs $file@$phase"; done
done

run_case() {
  file=${1%@*}
  name=$(basename "$file" .case)
  phase=""
  if [ "$file" != "$1" ]; then
    phase=${1##*@}
    name=${name}_phase$phase
  fi
  log=$build/logs/$name.log
  image=top
  grep -q '^needs meter' "$file" && image=top_meter
  start=$(date +%s)
  timeout "$case_timeout" "$build/$image/Vtb_top" +case="$file" +test="$name" ${phase:++phase=$phase} >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && grep -q "^PASS $name\$" "$log"; then
    echo "PASS $name ${seconds} s"
  elif [ $status -eq 124 ]; then
    echo "FAIL $name time-out after ${case_timeout} s"
  else
    echo "FAIL $name $(grep -m1 '^ERROR\|%Error\|^FAIL' "$log" || echo "exit $status, see $log")"
  fi
}
export -f run_case
export build case_timeout

reported=0
while read -r status name detail; do
  reported=$((reported + 1))
  case $status in
    PASS) result PASS "$name" "$detail" ;;
    *) result FAIL "$name" "$detail" ;;
  esac
done < <(printf '%s\n' $runs | xargs -P "$jobs" -I{} bash -c 'run_case {}')
if [ "$reported" -ne "$(echo "$runs" | wc -w)" ]; then
  result FAIL "design cases" "$reported results for $(echo "$runs" | wc -w) case runs"
fi

# command register refill, checked in every design case, must have been seen
refills=$(sed -n 's/.*command register refills checked, \([0-9]*\) after a take.*/\1/p' "$build"/logs/*.log \
  | awk '{n += $1} END {print n + 0}')
if [ "$refills" -gt 0 ]; then
  result PASS command_register_refill "$refills refills after a take"
else
  result FAIL command_register_refill "no write waited at a command take in any design case"
fi

if [ -n "${CASES:-}" ]; then finish; fi
finish complete
