read_db $::env(INPUT)
check_power_grid -net VDD
check_power_grid -net VSS
