#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
checker="$root/flow/global_check.py"
fixture="$root/tests/fixtures/global_check/clocks_left_off.log"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
errors=0

# log of the second full run: two promoted clocks never reached a global line
if python3 "$checker" "$fixture" > "$scratch/bad.log" 2>&1; then
    echo "WRONG clocks_left_off.log passed"
    errors=$((errors + 1))
elif grep -q "left on general routing: ctx_clk, clk125" "$scratch/bad.log"; then
    echo "ok    clocks_left_off.log fails on ctx_clk and clk125"
else
    echo "WRONG clocks_left_off.log failed for another reason:"
    cat "$scratch/bad.log"
    errors=$((errors + 1))
fi

# the same log with both clocks routed must pass
cp "$fixture" "$scratch/good.log"
printf 'Info:     routing clock net $glbnet$ctx_clk using global 8\n' >> "$scratch/good.log"
printf 'Info:     routing clock net $glbnet$clk125 using global 9\n' >> "$scratch/good.log"
if python3 "$checker" "$scratch/good.log" > "$scratch/good.out" 2>&1; then
    echo "ok    every promoted clock routed passes"
else
    echo "WRONG every promoted clock routed failed:"
    cat "$scratch/good.out"
    errors=$((errors + 1))
fi

# a log without the two sections must fail
grep -v "Routing globals" "$fixture" > "$scratch/cut.log"
if python3 "$checker" "$scratch/cut.log" > /dev/null 2>&1; then
    echo "WRONG log without the global routing section passed"
    errors=$((errors + 1))
else
    echo "ok    log without the global routing section fails"
fi

[ "$errors" -eq 0 ]
