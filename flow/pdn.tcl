read_db $::env(INPUT)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The met4 stripes are the block's supply pins. Nothing is drawn on met5, which belongs to the top's straps.
define_pdn_grid -name core -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRIPE_WIDTH) -pitch $::env(STRIPE_PITCH) \
  -offset $::env(STRIPE_OFFSET) -spacing $::env(STRIPE_SPACING)
add_pdn_connect -grid core -layers {met1 met4}

pdngen
write_db $::env(OUTPUT)
