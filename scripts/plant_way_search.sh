#!/bin/bash
# usage: plant_way_search.sh SCRATCH
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${1:?usage: plant_way_search.sh SCRATCH}
cases="vlan_tag_bits_pair meter_vlan_tag_bits_pair"
copy=$scratch/lowest_way_only
rm -rf "$copy"
mkdir -p "$copy"
git -C "$root" archive HEAD | tar -x -C "$copy"

# a miss ends its search at the first way with its low tag, as the unit
# before the whole-key search did, so a key whose low tag is in a lower way
# allocates a second way
python3 - "$copy/rtl/ctx/cold_unit.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
old = "    search_on = search_ways != '0 && (applied_tag_wait || !applied_high_match);\n"
new = "    search_on = search_ways != '0 && applied_tag_wait;\n"
if text.count(old) != 1:
    sys.exit("anchor not found once in " + path)
open(path, "w").write(text.replace(old, new))
EOF
if [ $? -ne 0 ]; then
  echo "FAIL lowest_way_only (not planted)"
  exit 1
fi

make -C "$copy" -s test BUILD="$copy/build" CASES="$cases" > "$copy/test.log" 2>&1

# each case must fail, and the flush compare must find a set with two ways of one key
failed=0
for test in $cases; do
  line=$(grep -m1 -E "^(PASS|FAIL) $test( |$)" "$copy/test.log")
  found=$(grep -m1 "^$test: one key a set" "$copy/build/tb/logs/$test.log" 2>/dev/null)
  if [ -z "$line" ] || [ -z "$found" ]; then
    echo "FAIL lowest_way_only $test (no result, see $copy/test.log)"
    failed=1
  elif [ "${line%% *}" != FAIL ] || [[ "$found" == *" 0 pairs of valid ways"* ]]; then
    echo "FAIL lowest_way_only not caught by $test: $found"
    failed=1
  else
    echo "caught lowest_way_only by $test: ${found#$test: }"
  fi
done
exit $failed
