#!/usr/bin/env bash
# Four-state check of the RTL

set -u -o pipefail
cd "$(dirname "$0")/../.."
out=${XCHECK_OUT:-build/checks/xcheck}
python=${PYTHON_EXE:-python3}

fail() {
    echo "xcheck: FAIL could not run: $1"
    exit 1
}

for tool in iverilog vvp "$python"; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"

# List the RTL and put the replacements in
# Each argument is a file that takes the place of the RTL file of the module it defines.
files=$("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json gives no file list"
for replacement in "$@"; do
    [ -f "$replacement" ] || fail "missing $replacement"
    module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$replacement" | head -n 1)
    echo "$files" | grep -qx "rtl/$module.sv" || fail "$replacement defines no module of the RTL"
    files=$(echo "$files" | sed "s|^rtl/$module.sv\$|$replacement|")
    echo "xcheck: rtl/$module.sv replaced by $replacement"
done
for file in $files; do
    [ -f "$file" ] || fail "missing $file"
done

# Compile the RTL, the memory models and the testbench
echo "xcheck: compiling with Icarus"
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb $files tb/models/*.sv scripts/xcheck/ICGx1_ASAP7_75t_L.sv scripts/xcheck/xcheck_tb.sv \
        > "$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    fail "Icarus could not compile, see $out/compile.log"
fi

# Simulate
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/simulation.log" 2>&1
status=$?
grep '^xcheck:' "$out/simulation.log"
[ "$status" -eq 124 ] && fail "the simulation timed out"
[ "$status" -ne 0 ] && fail "the simulation stopped ($status), see $out/simulation.log"
grep -q -e '^ERROR' -e '^FATAL' "$out/simulation.log" \
    && fail "an assertion of the RTL fired, see $out/simulation.log"
verdict=$(grep '^XCHECK ' "$out/simulation.log")
grep ' ns: unknown' "$out/simulation.log" | head -n 5
case "$verdict" in
    "XCHECK PASS "*) echo "xcheck: PASS ${verdict#XCHECK PASS } (RTL)"; exit 0 ;;
    "XCHECK FAIL "*) echo "xcheck: FAIL ${verdict#XCHECK FAIL } (RTL)"; exit 1 ;;
    *) fail "the simulation gave no verdict, see $out/simulation.log" ;;
esac
