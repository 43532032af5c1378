#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "RESET RACE FAIL: $1"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
netlist=${1:-${NETLIST:-build/hagen_che/1_synth.v}}
platform=${PLATFORM:-$(dirname "$netlist")/platform}
work=${WORK:-build/bench/reset_race}
bench=tb/reset_race_tb.sv
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
liberty=$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
cells=$kit/verilog
srams="sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8"
mkdir -p "$work"

# TOOLS AND FILES
for tool in sta iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "netlist $netlist is missing, run make synth first"
for file in "$bench" scripts/reset_race_delays.py constraints/func.sdc "$liberty" "$cells/primitives.v" \
    "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
for sram in $srams; do
  [ -f "tb/models/$sram.v" ] || fail "tb/models/$sram.v is missing"
  [ -f "$platform/$sram.lib" ] || fail "$platform/$sram.lib is missing"
done

# DELAYS
# Cell delays at the slow corner, from the synthesized netlist without parasitics and with the mission-mode
# constraints, so that the clocks are ideal and the test controls held.
rm -f "$work/cells.sdf" "$work/timed.v"
cat > "$work/sdf.tcl" <<EOF
set sta_preset_clear_arcs_enabled 1
read_liberty $liberty
read_liberty $platform/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_liberty $platform/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_verilog $netlist
link_design hagen_che
read_sdc constraints/func.sdc
write_sdf -divider . -no_timestamp $work/cells.sdf
EOF
sta -no_init -no_splash -exit "$work/sdf.tcl" > "$work/sta.log" 2>&1 || { tail -20 "$work/sta.log"; fail "sta stopped with an error"; }
if grep -q '^Error' "$work/sta.log"; then
  grep '^Error' "$work/sta.log" | head -5
  fail "sta reported an error, see $work/sta.log"
fi
[ -s "$work/cells.sdf" ] || fail "sta wrote no SDF"

# Before placement the nets are not buffered, and a high-fanout net then takes up to 35 ns at the slow
# corner. Each cell output is held to 1.5 ns, about what a repaired net within the 0.75 ns slew limit takes.
python3 scripts/reset_race_delays.py --netlist "$netlist" --sdf "$work/cells.sdf" --liberty "$liberty" \
  --cap 1.5 --out "$work/timed.v" > "$work/delays.log" 2>&1 || { cat "$work/delays.log"; fail "the timed netlist was not written"; }
cat "$work/delays.log"

# BUILD AND RUN
# The functional cell models take the delays on their output nets. SYNTHESIS leaves out the SRAM models'
# pin timing check, which belongs to the zero-delay benches, since here every pin moves after its edge.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -DSYNTHESIS -s reset_race_tb -o "$work/reset_race.vvp" \
  "$bench" "$work/timed.v" tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "iverilog did not build the bench"; }
status=0
timeout 1800 vvp -n "$work/reset_race.vvp" > "$work/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/run.log" || true
[ "$status" -eq 124 ] && fail "vvp timed out after 1800 s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"

# VERDICT
verdict=$(grep -E '^RESET RACE (PASS|FAIL)$' "$work/run.log" | tail -1 || true)
[ -n "$verdict" ] || fail "the bench gave no verdict, see $work/run.log"
[ "$verdict" = "RESET RACE PASS" ] || exit 1
