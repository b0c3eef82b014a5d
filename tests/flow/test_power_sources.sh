#!/bin/bash
# The feed-point check on the routed design, and on faulty copies of the
# sign-off configuration
#   test_power_sources.sh FINAL.def CONFIG.toml WORK_DIR
final=$1 config=$2 work=$3
here=$(dirname "$(readlink -f "$0")")
check="python3 $here/../../scripts/power_sources.py --def $final --check"
mkdir -p "$work"
passed=0 failed=0

if $check --config "$config" > "$work/good.log" 2>&1; then
    echo "PASS committed feed points match the routed design"; passed=$((passed + 1))
else
    echo "FAIL committed feed points: $(cat "$work/good.log")"; failed=$((failed + 1))
fi

# Each faulty copy has to fail: the easternmost VDD point dropped, a VSS
# point moved by one TopMetal2 pitch, and the marker lines gone
python3 - "$config" "$work" <<'PY'
import re, sys
config, work = sys.argv[1], sys.argv[2]
text = open(config).read()
vdd = re.search(r"^sources\.VDD = \[(.*)\]$", text, re.M)
points = re.findall(r'\["[^"]+", [-\d.]+, [-\d.]+\]', vdd.group(1))
east = max(points, key=lambda p: float(p.split(", ")[1]))
points.remove(east)
open(f"{work}/dropped.toml", "w").write(text.replace(vdd.group(0), "sources.VDD = [" + ", ".join(points) + "]"))
open(f"{work}/moved.toml", "w").write(re.sub(r'(sources\.VSS = \[\["[^"]+", [-\d.]+, )([-\d.]+)\]',
                                             lambda m: m.group(1) + str(float(m.group(2)) + 180.0) + "]", text, count=1))
open(f"{work}/unmarked.toml", "w").write(re.sub(r"^# (feed points|end of generated).*\n", "", text, flags=re.M))
PY
for kind in dropped moved unmarked; do
    if $check --config "$work/$kind.toml" > "$work/$kind.log" 2>&1; then
        echo "FAIL $kind: the check passed"; failed=$((failed + 1))
    else
        echo "PASS $kind is caught: $(head -c 100 "$work/$kind.log")"; passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
