set kit $::env(KIT)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set corner $::env(CORNER)
set mode $::env(MODE)
set channel [open $kit/macros.txt]
set macros [split [string trim [read $channel]] \n]
close $channel

# ONE CORNER
# With several corners loaded, write_timing_model gives the fast corner's model the slow corner's delays, so
# every corner is written in a session of its own.
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach macro $macros {
    read_lef $kit/$macro.lef
}
read_liberty $cells/lib/sky130_fd_sc_hd__$corner.lib
# The SRAMs have a typical view only, so the SRAM arcs of the slow and fast models are estimates.
foreach macro $macros {
    read_liberty $kit/$macro.lib
}
set_thread_count $::env(THREADS)

# CONSTRAINTS AFTER THE CLOCK TREE
read_db $::env(DB)
set ::clock_tree_built 1
if {[info exists ::env(CONSTRAINTS)]} {
    read_sdc constraints/rubythroat_$mode.sdc
    write_sdc -no_timestamp $::env(CONSTRAINTS)
    exit
}

# CLOCK INPUTS OF THE MODEL
# The chip drives the model's clock pins from its own tree, so the model must not hold the delay of the SDC's
# driving cell on the clock ports: written with it, the model's clock-to-output arcs came out 0.08 ns late at
# ss, and the driver counted twice in the chip. Without any, the clock ports had no slew, and the arcs came
# out 0.03 ns early. The clock ports therefore get, in place of the driving cell, the slew that it gives them
# in the block, as flow/model_ports.tcl reads it there (PORTS); the other inputs keep the driving cell.
set model $::env(MODEL)
set channel [open $::env(PORTS)]
set slews {}
foreach line [split [read $channel] \n] {
    if {[regexp {^clock (\S+) slew_rise (\S+) slew_fall (\S+)$} $line -> clock rise fall]} {
        dict set slews $clock [list $rise $fall]
    }
}
close $channel
set channel [open constraints/rubythroat_$mode.sdc]
set text [read $channel]
close $channel
if {[regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text] != 1} {
    error "timing model: no set_driving_cell on \[all_inputs\] in the SDC"
}
foreach clock {core_clk reg_clk} {
    if {![dict exists $slews $clock]} {
        error "timing model: no slew of $clock in $::env(PORTS)"
    }
    lassign [dict get $slews $clock] rise fall
    append text "\nset_input_transition -rise $rise \[get_ports $clock\]"
    append text "\nset_input_transition -fall $fall \[get_ports $clock\]\n"
}
set channel [open $model.sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $model.sdc

# TIMING MODEL
# OpenSTA's writer leaves the SDC's derates out of the setup and hold arcs; flow/model_margin.tcl pads the
# model against the block afterwards.
# The writer runs before any report: with the worst slacks reported first, the same session wrote clock-to-output
# arcs 0.03 to 0.07 ns later, and their spread between latest and earliest arrival no longer matched the
# block's.
read_spef $::env(SPEF)
write_timing_model -library_name rubythroat_$corner -cell_name rubythroat $model
puts "mode $mode, corner $corner"
report_worst_slack -max
report_worst_slack -min

# SUPPLY PINS
# The model lists the supply ports as signal inputs. They are rewritten as pg_pin groups under a voltage map.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {\n(\s*nom_voltage\s*:\s*([0-9.]+)\s*;)} $text -> line voltage]} {
    error "$model: no nom_voltage"
}
set maps ""
foreach {name type level} [list vccd1 primary_power $voltage vssd1 primary_ground 0.0] {
    set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    if {[regsub "pin\\(\"$name\"\\) \{\[^\}\]*\}" $text $group text] != 1} {
        error "$model: no signal pin $name to turn into a supply pin"
    }
    append maps "\n  voltage_map ($name, $level);"
}
set text [string map [list $line $line$maps] $text]
set channel [open $model w]
puts -nonewline $channel $text
close $channel
