#!/bin/bash
# usage: run_long.sh [milliseconds] [run ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-/var/cache/elkton-ct}/tb
milliseconds=${1:-20}
shift || true
image=${IMAGE:-firewall}
case $image in
  firewall) runs=${*:-long_min_frames long_long_frames long_allocation} ;;
  meter) runs=${*:-meter_long_min_frames meter_long_long_frames meter_long_allocation meter_long_allocation_slow_host} ;;
  *) echo "FAIL long runs (no image $image)"; exit 1 ;;
esac
flows=32
mkdir -p "$build/long"

# the short tests rebuild the testbench, so the two never share a build directory at once
exec 9>"$build/lock"
if ! flock -n 9; then
  echo "FAIL long runs ($build is in use by another run)"
  exit 1
fi

# the short tests build the testbench of each image
testbench() {
  case $1 in
    meter_*) echo "$build/top_meter/Vtb_top" ;;
    *) echo "$build/top/Vtb_top" ;;
  esac
}
for run in $runs; do
  if [ ! -x "$(testbench "$run")" ]; then
    echo "FAIL long runs (no testbench build $(testbench "$run"), run tests/run_tests.sh first)"
    exit 1
  fi
done

# link A receives 100 ppm fast and link B 100 ppm slow; both ports of a link
# drift together, so the two directions of a connection stay side by side
settings() {
  echo "acks delivered"
  echo "expect_forward $*"
  echo "drift 0 100"
  echo "drift 1 100"
  echo "drift 2 -100"
  echo "drift 3 -100"
  echo "host_write 84 3e8"
  echo "host_read 84"
}

# Four of every eight flows of a family are tagged, on the five VLAN IDs in
# turn, and a shadow takes its flow's VLAN ID. The flow line gives the VLAN ID
# to every frame of the connection, both ways. The reverse frames of an
# untagged flow of odd index carry a priority tag (VLAN ID 0), which keys as
# untagged, with the flow's index modulo 8 as PCP.
declare -A tagged=() priority=()
vlan_ids=(10 4095 100 2000 4094)
flow_line() {
  local name=$1 index=$2
  shift 2
  if [ $(( (index + index / 8) % 2 )) -eq 1 ]; then
    tagged[$name]=${vlan_ids[$(( index / 2 % 5 ))]}
    tagged[shadow_$name]=${tagged[$name]}
    echo "flow $name $* vlan=${tagged[$name]}"
  else
    if [ $((index % 2)) -eq 1 ]; then
      priority[$name]=$((index % 8))
      priority[shadow_$name]=$((index % 8))
    fi
    echo "flow $name $*"
  fi
}

# Class 1 frames of the paired and overload patterns: an 0x88A8 tag (s_tag),
# 0x88A8 before 0x8100 (s_c_tags) and two 0x8100 tags (c_c_tags). They take
# no context and leave the flow's numbers unchanged. Each one that is not a
# giant gets a POLICY bit 1 verdict (reason 6) and is counted in class_one.
class_one=0
declare -A special_tags=(
  [s_tag]="tpid=88a8 vlan=300"
  [s_c_tags]="tpid=88a8 vlan=300 inner=VLAN"
  [c_c_tags]="vlan=VLAN inner=30"
)

# The tag takes four bytes, so a tagged minimum frame has 2 bytes of data
# where an untagged one has 6, and one with two tags has none and is 66 bytes
# long. 1,460 bytes make a 1,518-byte frame untagged and a 1,522-byte frame
# with one tag. The longest frame that is not a giant has 1,456 bytes of data
# under an 0x88A8 tag (1,518 bytes) or under two tags (1,522 bytes).
frame_line() {
  local port=$1 name=$2 flags=$3 length=${4:-} gap=${5:-} kind=${6:-}
  local flow=${name#\~} fields="" tags=0
  if [ -n "$kind" ]; then
    fields=" ${special_tags[$kind]//VLAN/${tagged[$flow]:-20}}"
    tags=1
    [ "$kind" != s_tag ] && tags=2
  elif [ "$flow" != "$name" ] && [ -n "${priority[$flow]:-}" ]; then
    fields=" vlan=0 pcp=${priority[$flow]}"
    tags=1
  elif [ -n "${tagged[$flow]:-}" ]; then
    tags=1
  fi
  case $length in
    min) length=$(( tags == 0 ? 6 : tags == 1 ? 2 : 0 )) ;;
    longest) length=1456 ;;
  esac
  if [ -n "$kind" ]; then
    local limit=1518
    [ "$kind" = c_c_tags ] && limit=1522
    [ $((58 + 4 * tags + ${length:-0})) -le $limit ] && class_one=$((class_one + 1))
  fi
  echo "frame $port $name $flags${length:+ len=$length}${gap:+ gap=$gap}$fields"
}

# the class 1 kind of a minimum frame: one forward frame in eight with an
# 0x88A8 tag, and one reverse frame in eight with two tags
special_kind() {
  local port=$1 index=$2
  if [ $((port % 2)) -eq 0 ] && [ $((index % 8)) -eq 3 ]; then
    echo s_tag
  elif [ $((port % 2)) -eq 1 ] && [ $((index % 16)) -eq 5 ]; then
    echo s_c_tags
  elif [ $((port % 2)) -eq 1 ] && [ $((index % 16)) -eq 13 ]; then
    echo c_c_tags
  fi
}

# a connection is opened one step at a time, its SYNs spaced to stay below the miss bound
open_connections() {
  local names=$*
  for step in "S 0" "SA 1" "A 0"; do
    set -- $step
    for entry in $names; do
      local link=${entry%%:*} name=${entry#*:}
      if [ "$2" = 1 ]; then
        frame_line $((2 * link + 1)) "~$name" "$1" "" 1000
      else
        frame_line $((2 * link)) "$name" "$1" "" 1000
      fi
    done
    echo "drain"
  done
}

paired_flows() {
  for i in $(seq 0 $((flows - 1))); do
    flow_line a$i $i 10.30.$i.1 $((40000 + i)) 10.31.0.1 80
    flow_line b$i $i 10.40.$i.1 $((40000 + i)) 10.41.0.1 502
  done
}

paired_names() {
  for i in $(seq 0 $((flows - 1))); do
    echo "0:a$i 0:shadow_a$i 1:b$i 1:shadow_b$i"
  done
}

# each flow and its shadow share a hot entry, so the lookup of one direction
# misses and evicts the other key's dirty entry, and the other direction joins
# it. The shadows follow 32 frames behind, because a key that comes back while
# the other key's fill is still on its way finds its own entry still there.
# Half the frames are tagged. The long frames of flows 7 and 23 carry VLAN
# IDs 2000 and 4095, those of flows 15 and 31 go untagged one way and
# priority-tagged the other, and four of them are class 1 instead, one port
# each: an 0x88A8 tag and two tags at the longest length that is not a
# giant, and both kinds with the 1,460 bytes of data, which makes giants.
declare -A long_kinds=(
  [2:15]="s_tag 1460" [3:15]="c_c_tags longest" [0:31]="s_tag longest" [1:31]="c_c_tags 1460"
)
paired_pattern() {
  local long_every=$1
  for prefix in "" shadow_; do
    for i in $(seq 0 $((flows - 1))); do
      local length=min long=""
      [ "$long_every" -gt 0 ] && [ -z "$prefix" ] && [ $((i % long_every)) -eq $((long_every - 1)) ] && long=1
      local port name
      for port in 0 1 2 3; do
        name=${prefix}$([ $port -lt 2 ] && echo a || echo b)$i
        [ $((port % 2)) -eq 1 ] && name="~$name"
        local kind=""
        [ -z "$prefix" ] && kind=$(special_kind $port $i)
        length=min
        if [ -n "$long" ]; then
          length=1460
          local special=${long_kinds[$port:$i]:-}
          [ -n "$special" ] && kind=${special% *} length=${special#* }
        fi
        frame_line $port "$name" PA $length "" "$kind"
      done
    done
  done
}

# 64 minimum frames a port, 43.0 us at line rate
min_frames_case() {
  settings
  paired_flows
  open_connections $(paired_names)
  echo "mark"
  local repeats=$(( (milliseconds * 1000 + 42) / 43 ))
  echo "repeat $repeats"
  class_one=0
  paired_pattern 0
  echo "end"
  record_polls 0 $((repeats * 43000))
  echo "drain"
  echo "mark"
  echo "expect_verdicts reason=6 count=$((class_one * repeats))"
}

# 60 minimum frames and four long frames a port, 89,600 ns at line rate on
# port 0 and 32 to 128 ns more on the others, whose tagged frames are
# longer, and the SDRAM held for 8 us from the start of the middle repeat,
# so that the lookups of its first frames, a tagged 1,522-byte one among
# them, wait for the deadline
long_frames_case() {
  settings
  paired_flows
  open_connections $(paired_names)
  echo "mark"
  repeats=$(( (milliseconds * 1000 + 88) / 89 ))
  echo "repeat $repeats"
  class_one=0
  paired_pattern 8
  echo "end"
  if [ "$poll_period" -gt 0 ]; then
    record_polls 0 $((repeats / 2 * 89600 - 2000))
    echo "wait_from_mark $((repeats / 2 * 89600))"
  else
    echo "wait $((repeats / 2 * 89600))"
  fi
  echo "sdram_hold 8000"
  echo "expect_reasons 8"
  record_polls $((repeats / 2 * 89600 + 8000)) $((repeats * 89600))
  echo "drain"
  echo "mark"
  echo "expect_verdicts reason=6 count=$((class_one * repeats))"
  echo "expect_verdicts reason=7 count=any"
  echo "expect_verdicts reason=8 count=any"
}

# the meter's own settings: profile 1 on every port, 64 MB/s committed and
# 128 MB/s peak with bursts of 64 and 128 KiB against the 34 MB/s of the
# busiest connection, so every frame is green. Only green frames pass, so a
# yellow or red frame is a drop that expect_forward fails. The meter runs keep
# the POLICY writes and the miss-full and deadline verdicts (reasons 7 and 8),
# because the miss table, the deadline and POLICY belong to the cold-tier unit
# and the reorder, which both images share.
meter_settings() {
  echo "needs meter"
  echo "host_write 001010 0daf0caf"
  echo "host_write 001014 00010000"
  echo "host_write 001018 00020000"
  echo "host_write 001104 00001111"
  echo "host_write 001100 00000001"
  echo "expect_reasons 11"
}

# The meter's host drains the record queue while the scan runs: every poll
# reads RECORD_STATUS and then reads and pops up to its limit of the records
# shown, 11.3 us of QSPI a record. The host of the plain meter runs polls every
# 100 us and takes every record shown. The slow host polls every millisecond
# and takes at most 8 records, fewer than the scan frees, so the queue fills
# and the scan waits for room.
poll_period=0
poll_limit=256
record_host() {
  case $1 in
    *_slow_host) poll_period=1000000 poll_limit=8 ;;
    meter_*) poll_period=100000 poll_limit=256 ;;
    *) poll_period=0 ;;
  esac
}

# polls at every whole period after the latest mark, from the first time
# given up to the second; a poll that runs late is followed at once by the next
record_polls() {
  [ "$poll_period" -gt 0 ] || return 0
  local at
  for ((at = ($1 / poll_period + 1) * poll_period; at < $2; at += poll_period)); do
    echo "wait_from_mark $at"
    echo "record_drain limit=$poll_limit"
  done
}

overload_frames() {
  for prefix in "" shadow_; do
    for i in $(seq 0 $((flows - 1))); do
      local kind=""
      [ -z "$prefix" ] && kind=$(special_kind 0 $i)
      frame_line 0 "${prefix}a$i" PA min "" "$kind"
      [ -z "$prefix" ] && kind=$(special_kind 1 $i)
      frame_line 1 "~${prefix}c$i" PA min "" "$kind"
      [ -z "$prefix" ] && kind=$(special_kind 2 $i)
      frame_line 2 "${prefix}b$i" PA min "" "$kind"
    done
  done
  for i in $(seq 0 $((2 * flows - 1))); do
    frame_line 3 "~d$i" PA min "" "$(special_kind 3 $i)"
  done
}

# a new connection every 4.03 us on each link beside hot traffic, then three
# quarters of the lookups missing, first with the miss-full policy passing and
# then dropping
allocation_case() {
  local image=${1:-firewall}
  settings 7
  echo "expect_reasons 7"
  paired_flows
  for i in $(seq 0 $((flows - 1))); do
    flow_line c$i $i 10.32.$i.1 $((40000 + i)) 10.33.0.1 80
    flow_line d$i $i 10.42.$i.1 $((40000 + i)) 10.43.0.1 502
    flow_line d$((i + flows)) $((i + flows)) 10.44.$i.1 $((40000 + i)) 10.45.0.1 502
  done
  for link in 0 1; do
    for j in $(seq 0 7); do
      flow_line f${link}_$j $j 10.$((50 + link)).0.$((j + 1)) 30000 10.$((52 + link)).0.1 443
    done
  done
  slots=$(( milliseconds * 500000 / 4032 ))
  for link in 0 1; do
    for s in $(seq 0 $((slots - 1))); do
      flow_line n${link}_$s $s 10.$((60 + link)).$((s / 200)).$((s % 200 + 1)) $((20000 + s)) 10.$((62 + link)).0.1 80
    done
  done
  {
    paired_names
    for i in $(seq 0 $((flows - 1))); do
      echo "0:c$i 0:shadow_c$i 1:d$i 1:d$((i + flows))"
    done
    for link in 0 1; do
      for j in $(seq 0 7); do echo "$link:f${link}_$j"; done
    done
  } > "$build/long/allocation_names"
  open_connections $(cat "$build/long/allocation_names")

  # meter contexts idle for 2 s (200 us here) expire, so the scan frees the
  # new connections a few hundred microseconds after their last frame. The
  # scan takes a set every 200 cycles, five times as often as in the other
  # runs, so that it frees more of them than the slow host takes.
  if [ "$image" = meter ]; then
    echo "needs aging"
    echo "host_write 001108 00000002"
    echo "host_write 84 c8"
  fi
  echo "mark"

  # a connection's SYN-ACK, ACK and first data follow two, four and six slots
  # after its SYN, so the segment each one acknowledges has left the tracker
  for s in $(seq 0 $((slots + 5))); do
    for link in 0 1; do
      local forward=$((2 * link)) reverse=$((2 * link + 1)) fillers=0
      [ $s -lt $slots ] && frame_line $forward n${link}_$s S || fillers=$((fillers + 1))
      [ $s -ge 2 ] && [ $((s - 2)) -lt $slots ] && frame_line $reverse "~n${link}_$((s - 2))" SA
      [ $s -ge 4 ] && [ $((s - 4)) -lt $slots ] && frame_line $forward n${link}_$((s - 4)) A \
        || fillers=$((fillers + 1))
      if [ $s -ge 6 ]; then
        frame_line $forward n${link}_$((s - 6)) PA min
        frame_line $reverse "~n${link}_$((s - 6))" PA min
      else
        fillers=$((fillers + 1))
      fi
      for k in $(seq 0 $((2 + fillers))); do
        frame_line $forward f${link}_$(( (s + k) % 8 )) PA min
      done
      [ $s -ge 2 ] && [ $((s - 2)) -lt $slots ] && last=3 || last=4
      for k in $(seq 0 $last); do
        frame_line $reverse "~f${link}_$(( (s + k) % 8 ))" PA min
      done
    done
  done
  record_polls 0 $((slots * 4032))
  echo "drain"
  echo "mark"

  # 43.0 us of frames a repeat
  local repeats=$(( (milliseconds * 250 + 42) / 43 ))
  class_one=0
  for policy in 00010B06 00010A06; do
    echo "host_write 10 $policy"
    echo "repeat $repeats"
    overload_frames
    echo "end"
    record_polls 0 $((repeats * 43000))
    echo "drain"
    echo "mark"
  done
  echo "expect_verdicts reason=6 count=$((class_one * repeats))"
  echo "expect_verdicts reason=7 count=any"
  echo "expect_verdicts reason=8 count=any"

  # With the scan stopped one poll empties the queue. Every record queued must
  # have been read, compared and popped once. RECORD_HOLD shows that the scan
  # never waited for room with the fast host, and that it did with the slow one.
  if [ "$image" = meter ]; then
    echo "host_write 84 0"
    echo "wait 20000"
    echo "record_drain"
    echo "host_read 001110 expect=00000000"
    if [ "$poll_limit" -lt 256 ]; then
      echo "host_read 001114 above=00000000"
    else
      echo "host_read 001114 expect=00000000"
    fi
    echo "expect_records_drained"
  fi
}

# the runs go side by side, one core each
for run in $runs; do
  record_host "$run"
  case $run in
    long_min_frames) min_frames_case > "$build/long/$run.case" ;;
    long_long_frames) long_frames_case > "$build/long/$run.case" ;;
    long_allocation) allocation_case > "$build/long/$run.case" ;;
    meter_long_min_frames|meter_long_min_frames_slow_host) { meter_settings; min_frames_case; } > "$build/long/$run.case" ;;
    meter_long_long_frames|meter_long_long_frames_slow_host) { meter_settings; long_frames_case; } > "$build/long/$run.case" ;;
    meter_long_allocation|meter_long_allocation_slow_host) { meter_settings; allocation_case meter; } > "$build/long/$run.case" ;;
    *) echo "FAIL $run (no such run)"; exit 1 ;;
  esac
done
for run in $runs; do
  rm -f "$build/long/$run.status"
  # the final record drain takes 2.9 ms
  limit=$((milliseconds * 1000 * 2 + 5000))
  [ "${run#meter_long_allocation}" != "$run" ] && limit=$((limit + 3000))
  ( start=$(date +%s)
    timeout 10800 "$(testbench "$run")" +case="$build/long/$run.case" +test="$run" \
      +limit_us=$limit >"$build/long/$run.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$build/long/$run.status" ) &
done
wait

failed=0
for run in $runs; do
  read -r status seconds < "$build/long/$run.status" || status=1
  grep "^$run:" "$build/long/$run.log" | grep -v "deadline verdict [0-9]* cycles after"
  if [ "$status" -eq 0 ] && grep -q "^PASS $run$" "$build/long/$run.log"; then
    echo "PASS $run $seconds s"
  else
    failed=1
    echo "FAIL $run ($(grep -m1 '^ERROR\|%Error\|^FAIL' "$build/long/$run.log" || echo "exit $status"))"
  fi
done
exit $failed
