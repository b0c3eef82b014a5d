#!/bin/bash
# Layout maps on a placed and globally routed layout, and on faulty guides
#   test_layout_maps.sh PLACED.def GRT.def ROUTE.guide WORK_DIR
placed=$1 routed=$2 guide=$3 work=$4
here=$(dirname "$(readlink -f "$0")")
lef=${FLOW_HOME:?}/platforms/ihp-sg13g2/lef
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/lef
maps="python3 $here/../../scripts/layout_maps.py --def $placed --route-def $routed
      --lefs $lef/sg13g2_tech.lef $lef/sg13g2_stdcell.lef $sram/RM_IHPSG13_*.lef
      --adjust Metal2=0.35 Metal3=0.25 Metal4=0.05 Metal5=0.05"
mkdir -p "$work"
passed=0 failed=0

# Good inputs
if $maps --guide "$guide" --out "$work/good" > "$work/good.log" 2>&1 \
    && [ -s "$work/good_density.png" ] && [ -s "$work/good_usage.png" ] \
    && grep -q "^Route usage from the guides" "$work/good.txt"; then
    echo "PASS good inputs give both maps and the summary"; passed=$((passed + 1))
else
    echo "FAIL good inputs: $(tail -2 "$work/good.log" | tr '\n' ' ')"; failed=$((failed + 1))
fi

# Faulty guides: cut short inside a net, and a layer the LEF does not have
total=$(wc -l < "$guide")
awk -v half=$((total / 2)) 'NR >= half && NF == 5 { print; exit } { print }' "$guide" > "$work/truncated.guide"
awk 'NF == 5 && !done { $5 = "Metal9"; done = 1 } { print }' "$guide" > "$work/unknown_layer.guide"
for kind in truncated:"cut short" unknown_layer:"layer Metal9"; do
    name=${kind%%:*} expected=${kind#*:}
    if $maps --guide "$work/$name.guide" --out "$work/$name" > "$work/$name.log" 2>&1; then
        echo "FAIL $name guide: the maps were written"; failed=$((failed + 1))
    elif grep -q "$expected" "$work/$name.log"; then
        echo "PASS $name guide is refused: $(head -c 120 "$work/$name.log")"; passed=$((passed + 1))
    else
        echo "FAIL $name guide failed for another reason: $(head -c 200 "$work/$name.log")"; failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
