yosys -import

set kit $::env(KIT)
set out $::env(OUT)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib

# LIBRARIES
# Cells and macros are read as black boxes, so the instantiated clock gates and SRAMs stay as they are.
read_liberty -lib $slow
set channel [open $kit/macros.txt]
foreach macro [split [string trim [read $channel]] \n] {
    read_liberty -lib $kit/$macro.lib
}
close $channel

# DESIGN
foreach file $::env(RTL) {
    read_verilog -defer $file
}
if {[info exists ::env(NEURONS)] && $::env(NEURONS) ne ""} {
    chparam -set NEURONS $::env(NEURONS) rubythroat
}
hierarchy -check -top rubythroat

# GENERIC SYNTHESIS
# Kogge-Stone carry trees for every $lcu, because a ripple 16-bit compare takes about 19 ns at the slow corner.
synth -top rubythroat -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLIP-FLOPS
# Flops are named after the register they hold, for the equivalence check.
splitnets
yosys rename -wire t:*DFF*
set dont_use {
    -dont_use *probe* -dont_use *lpflow* -dont_use *edfxtp* -dont_use *edfxbp*
}
dfflibmap -liberty $slow {*}$dont_use
opt

# CELL MAPPING
# The kit's full adders are left out: mapped through them the prefix trees became slow ripple chains.
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 0.005"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow {*}$dont_use -constr $constraints -D 13333

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# REPORTS
tee -o $out/check.txt check -assert -mapped
tee -o $out/stat.txt stat -liberty $slow

write_verilog -noattr -noexpr -nohex -nodec $out/rubythroat.v
