include = ["signoff/hagen_che.limits.toml", "signoff/hagen_che.sources.toml", "signoff/hagen_che_eco1.layout.toml"]
# The patched copy of the sources, described with paths from the project's root (make build/eco1/revision.json).
design = "build/eco1/revision.json"
# About 100,000 cells and 4.7 mm2 of die: every tool gets four times its usual time.
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The layout is built from run-time copies of the kit's LEFs with antenna gate areas added.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/hagen_che/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco1/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/hagen_che/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/eco1/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets.
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the typical SRAM view limits these pins to 0.04 ns of slew, which no kit cell meets; they are held to the SDC's 0.75 ns"

# SCAN
# Scan flops, chains and their ports are added by the flow after synthesis, and the ECO's flops join
# the chains on the routed database.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching run on the placed database, and the ECO script stitches its new flops"

# UNUSED INPUTS
[[allow]]
what = "unread_input"
names = ["in_mode[14]", "in_mode[15]"]
reason = "the symbol index is used modulo 16, which serves every Dy; its two upper bits carry nothing the block needs"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through two-flop synchronizers in both domains; the ring node takes it at an edge of each clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset asserts asynchronously and is released through two-flop synchronizers in both domains; the ring node takes it at an edge of each clock"

[[crossing]]
scheme = "synchroniser"
from = ["settings_loaded", "u_ring_node.acknowledge_toggle", "u_ring_node.request_toggle", "u_ring_node.snapshot_seen", "u_ring_node.snapshot_toggle"]
reason = "toggles and levels of the qualified transfers between the ring and the core, each through che_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.image_centring", "u_ring_node.image_coef_class", "u_ring_node.image_fit_threshold", "u_ring_node.image_ici_threshold", "u_ring_node.image_bounds", "u_ring_node.image_cp_valid"]
reason = "register image held in the ring domain while the request toggle crosses; the core takes it when the synchronized toggle changes, and no reset clears it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_target", "u_ring_node.held_data", "u_ring_node.held_addr", "u_ring_node.held_clear", "u_ring_node.held_memory"]
reason = "memory write and status clear held in the ring domain while the request toggle crosses, with no reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_data"]
reason = "status snapshot held in the core domain while the snapshot toggle crosses to the ring, with no reset"

# RESHAPED REGISTERS
# The interpolation datapath is the base's, so its registers are reshaped by synthesis as in the base
# sign-off configuration.
[[retimed]]
registers = ["u_freq_interp.u_datapath.g_rotation[2].g_late[0].rows*", "u_freq_interp.u_datapath.g_rotation[3].g_late[0].rows*", "u_freq_interp.u_datapath.g_filter[*].high_first*", "u_freq_interp.u_datapath.filter_sum*"]
reason = "synthesis reshapes the interpolation's carry-save trees (bits removed, next-state logic restructured), so these registers have no partner of the same function in the netlist"
