include = "signoff/hagen_che.limits.toml"
design = "design.json"

[files]
synth = "build/hagen_che/1_synth.v"
odb = "build/hagen_che/6_final.odb"
gds = "build/hagen_che/6_final.gds"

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
