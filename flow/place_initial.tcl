read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# A first placement without timing gives the flop locations that the scan chains are stitched by.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__a222oi_1} -left 1 -right 1
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $::env(OUTPUT)
