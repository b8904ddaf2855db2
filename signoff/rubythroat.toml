include = "signoff/rubythroat.limits.toml"
design = "design.json"

[files]
synth = "build/rubythroat/synth/rubythroat.v"
odb = "build/rubythroat/final/rubythroat.odb"
gds = "build/rubythroat/final/rubythroat.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rubythroat_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rubythroat_shift.sdc"]

# MACROS
# The layout is built from run-time copies of the SRAM LEFs with antenna gate areas added.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rubythroat/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/rubythroat/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on its address and mask pins is met by no cell; the SDC's 0.5 ns limit stands in"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the eight chains are stitched after placement"
