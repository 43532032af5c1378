read_db $::env(INPUT)
set block [ord::get_db_block]
set top [$block getName]
set views $::env(VIEWS)
file mkdir $views
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

# CORNER-FREE VIEWS
if {$corner eq ""} {
  write_verilog $views/$top.v
  write_verilog -include_pwr_gnd $views/${top}_power.v

  # Signals and supply stripes end on met4, so every layer up to met4 is covered whole and the top
  # routes across the block on met5 only.
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  exit
}

read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extraction drops the router's patches from the database in memory, which is never written here.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${top}_$corner.spef
  read_spef $views/${top}_$corner.spef
} elseif {[info exists ::env(RC_FILE)]} {
  puts "WARNING: $::env(INPUT) has no routing; parasitics are estimated from placement and no SPEF is written"
  source $::env(RC_FILE)
  estimate_parasitics -placement
} else {
  error "$::env(INPUT) has no routing to extract"
}

# Every loaded net must be annotated, or the model would carry arcs without their wires. A driver
# whose net has no load (a tie cell's spare output, an unread SRAM port) has no wire to annotate.
proc load_count {name} {
  set block [ord::get_db_block]
  set term [expr {[string match */* $name] ? [$block findITerm $name] : [$block findBTerm $name]}]
  if {$term eq "NULL"} {
    error "report_parasitic_annotation names $name, which is not in the database"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [expr {[$iterm getIoType] in {INPUT INOUT}}]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] in {OUTPUT INOUT}}]
  }
  return $loads
}

utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set bare {}
set headers 0
foreach line [split [string trim $annotation] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr headers
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[load_count $name]} {
      lappend bare $name
    }
  } else {
    error "report_parasitic_annotation: unexpected line '$line'"
  }
}
if {$headers != 2 || [llength $bare]} {
  file delete $views/${top}_$corner.spef
  error "parasitics missing on [llength $bare] loaded nets, such as [lrange $bare 0 4]"
}

# CONSTRAINTS
# write_timing_model adds the drive of the clock port to every arc, so the clock ports take no
# driving cell while the model is made. Their calls are kept and repeated for the SDC view.
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_cmd_all
set clock_drives {}
proc ::sta::set_drive_cell_cmd {library cell port args} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  if {[get_full_name $port] in $sources} {
    lappend ::clock_drives [list $library $cell $port {*}$args]
  } else {
    set_drive_cell_cmd_all $library $cell $port {*}$args
  }
}

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
if {[regexp {STA-0(36[0-9]|47[01])} $messages]} {
  error "the SDC names objects that do not exist"
}

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# SDC VIEW
foreach call $clock_drives {
  ::sta::set_drive_cell_cmd_all {*}$call
}
write_sdc $views/${top}_$corner.sdc
