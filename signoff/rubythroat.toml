include = ["signoff/rubythroat.limits.toml", "signoff/rubythroat.power.toml"]
design = "design.json"
# The flat block holds 50,000 cells and ten SRAMs, so every tool gets four times its usual time.
patience = 4

[vars]
stage = "final"

[files]
synth = "build/rubythroat/synth/rubythroat.v"
odb = "build/rubythroat/$stage/rubythroat.odb"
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

# POWER
# Power is taken over the full-load window of the workload run, which is the figure the IR drop needs.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the eight chains are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and releases through u_core_reset_sync on core_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
modes = ["func"]
reason = "reg_rst_n asserts asynchronously and releases through u_reg_reset_sync on reg_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode = 1 bypasses the reset synchronizers, so both pins reach every reset flop directly. The tester holds them inactive while the chains shift."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "the crossing request is a level that stays high until the acknowledge returns, taken into core_clk by u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge"]
reason = "the core acknowledge is a level that stays high until the request falls, taken into reg_clk by u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.address_held", "table_address", "table_write", "table_write_data"]
reason = "the held address, write flag and write data load only as a crossing starts and stay unchanged until the acknowledge returns. The core uses them only after u_request_sync shows the request."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_read_data"]
to = ["reg_rdata"]
reason = "the core read register changes only as the acknowledge rises, and reg_rdata loads it only after u_acknowledge_sync shows the acknowledge"
