include = ["signoff/hagen_che.limits.toml", "signoff/hagen_che.sources.toml"]
design = "design.json"
# About 100,000 cells and 4.7 mm2 of die: every tool gets four times its usual time.
patience = 4

# A database other than the flow's last one is checked with -D final=PATH (no extension).
[vars]
final = "build/hagen_che/6_final"

[files]
synth = "build/hagen_che/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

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
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/hagen_che/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets.
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the typical SRAM view limits these pins to 0.04 ns of slew, which no kit cell meets; they are held to the SDC's 0.75 ns"

# SCAN
# Scan flops, chains and their ports are added by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching run on the placed database"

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
# In run r18's synthesized netlist, sign-off's rtl comparison pairs 152 registers of the
# interpolation datapath with no RTL register (1,378 in r16, before the arrays were mapped to flops
# ahead of the memory passes): the held rows of rotation trees 2 and 3, bit 19 of filters 0 and 1's
# high_first and bit 18 of filter sums 2 and 3. Filters 2 and 3 keep 18 of their 20 high_first bits
# and every rotation tree loses the constant carry bits 28 and 56 of its held rows. With these
# registers listed, the comparison passes on that netlist, 374 of its 30,948 points resting on the
# random runs rather than a proof.
[[retimed]]
registers = ["u_freq_interp.u_datapath.g_rotation[2].g_late[0].rows*", "u_freq_interp.u_datapath.g_rotation[3].g_late[0].rows*", "u_freq_interp.u_datapath.g_filter[*].high_first*", "u_freq_interp.u_datapath.filter_sum*"]
reason = "synthesis reshapes the interpolation's carry-save trees (bits removed, next-state logic restructured), so these registers have no partner of the same function in the netlist"
