read_db $::env(INPUT)

# SUPPLIES
# Fill, decap, diodes and repair buffers joined the database after the grid was built.
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect

check_placement -verbose
write_db $::env(OUTPUT)
