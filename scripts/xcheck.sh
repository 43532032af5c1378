#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
bench=${1:-tb/xcheck_tb.sv}
work=build/bench/xcheck
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

# RTL FILES
[ -f design.json ] || fail "design.json is missing"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json does not parse"
for file in $rtl "$bench" tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "$file is missing"
done

# YOSYS READING
# Icarus does not take some SystemVerilog of the RTL (unpacked array ports, whole-array assignments),
# so the check simulates Yosys's reading of it: elaborated and turned into processes and muxes, with no
# optimization. Its muxes pass an unknown select on as unknown, which is stricter than the RTL's if.
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
kit_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TMPDIR=/tmp yosys -q -p "read_liberty -lib $kit_lib; read_verilog -lib tb/models/*.v; read_slang --top $top $rtl; \
  hierarchy -check -top $top; chformal -remove; proc; opt_clean; write_verilog -noattr $work/design.v" \
  > "$work/yosys.log" 2>&1 || { tail -20 "$work/yosys.log"; fail "yosys did not read the RTL"; }

# BUILD AND RUN
# The cell library is read whole for the clock gate, with the functional models and no unit delays.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s xcheck_tb -o "$work/xcheck.vvp" \
  "$bench" tb/models/*.v "$work/design.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "iverilog did not build the bench"; }
vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || { tail -20 "$work/run.log"; fail "vvp stopped with an error"; }
grep -v '^VCD\|\$finish called' "$work/run.log" || true

# VERDICT
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$work/run.log" | tail -1 || true)
[ "$verdict" = "XCHECK PASS" ] || fail "see $work/run.log"
if grep -q '^ERROR' "$work/run.log"; then
  fail "an assertion of the design failed, see $work/run.log"
fi
echo "PASS"
