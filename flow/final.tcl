read_db $::env(INPUT)
set block [ord::get_db_block]

# SUPPLIES
# Fill, decap, diodes and repair buffers joined the database after the grid was built.
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect

# SUPPLY PINS
# pdngen draws the supply pins from the stripes before the macro joins cut and shift their ends, so
# the old pin shapes stood 0.24 um beside the new stripe ends in the GDS (run r14: 50 m4.2 markers
# along the macros' edges). The pins are drawn again from the met4 stripes as they stand.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterms [$net getBTerms]
  if {[llength $bterms] == 0} {
    error "supply net $name has no pin"
  }
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bpin [odb::dbBPin_create [lindex $bterms 0]]
  set shapes 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4" || [$wire getDX] >= [$wire getDY]} {
        continue
      }
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr shapes
    }
  }
  $bpin setPlacementStatus FIRM
  puts "supply pin $name: $shapes met4 shapes"
}

check_placement -verbose
write_db $::env(OUTPUT)
