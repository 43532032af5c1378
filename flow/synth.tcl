package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set period_ps [expr {int([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]
set liberty $::env(LIB_SLOW)
set dont_use $::env(DONT_USE_CELLS)

# READ
yosys read_liberty -lib -ignore_miss_func $liberty
foreach lib $::env(MACRO_LIBS) {
  yosys read_liberty -lib $lib
}
set include_args {}
foreach folder [dict get $design inc] {
  lappend include_args -I $folder
}
yosys read_slang --top $top {*}$include_args {*}[dict get $design files]
yosys hierarchy -check -top $top
# Assertions are for simulation only.
yosys chformal -remove

# GENERIC SYNTHESIS
# Booth multipliers and no early ABC pass, so that ABC later sees the whole datapath and maps it for delay.
# Carry chains are mapped to Kogge-Stone prefix trees, because ABC keeps the default chains nearly as
# they are, and a 32-bit add then takes about 16 ns at the slow corner.
# Registers whose RTL variable is marked keep are copies made on purpose, to split a fanout, so their
# cells are kept too and not merged with their twins.
yosys proc
yosys setattr -set keep 1 a:keep %ci1 t:\$dff t:\$adff %u %i
yosys tee -o $::env(REPORT_DIR)/synth_kept.txt select -count a:keep %ci1 t:\$dff t:\$adff %u %i
# Arrays are mapped to flops before the memory passes can drop constant bit lanes, join words into
# wider ones or move the phasor table's address register behind the table. Each flop then keeps the
# name and place of its RTL register, which sign-off's register-by-register comparison relies on.
yosys memory_collect
yosys memory_map
# No FSM extraction: recoding changed the encoding of u_pilot_extract.state and sym_dy, and sign-off's
# register-by-register comparison with the RTL then failed on 1,737 registers and 78 SRAM inputs
# downstream of them. Without it the same comparison left 558 registers and no SRAM input (run r14's
# RTL, synthesized netlists compared before layout).
yosys synth -top $top -flatten -booth -noabc -nofsm -run :fine
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys synth -top $top -flatten -noabc -nofsm -run fine:
yosys opt -purge

# REGISTERS
# Flops keep the names of their RTL registers, which the equivalence proofs and scan stitching rely on.
yosys splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $liberty {*}$dont_use_args
yosys opt

# COMBINATIONAL MAPPING
# ABC's default script without dc2 and dretime, which rewrite the prefix trees back into near-ripple
# chains (a registered 32-bit add came out 19 cells deep with them and 8 without).
# The delay target is the logic left in a period after clock-to-Q, scan mux, setup, uncertainty and
# derate at the slow corner (about 2.4 ns), because ABC otherwise spends the whole period on logic.
set logic_ps [expr {$period_ps - 2400}]
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;strash;&get,-n;&dch,-f;&nf,-D,$logic_ps;&put"
yosys abc -script $abc_script -liberty $liberty {*}$dont_use_args
yosys opt_clean -purge

# TIES AND BUFFERS
# One tie cell for each constant pin, so that macro ties can sit beside their pins.
yosys hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
yosys setundef -zero
yosys splitnets
yosys insbuf -buf sky130_fd_sc_hd__buf_2 A X
yosys opt_clean -purge

# OUTPUT
yosys check -assert
yosys tee -o $::env(REPORT_DIR)/synth_stat.txt stat -liberty $liberty
yosys write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
