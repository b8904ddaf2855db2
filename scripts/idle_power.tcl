set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 15.0}]
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "idle_power_top/bench/dut"}]

proc stop {message} {
    puts "FAIL idle power: $message"
    exit 1
}

# INPUTS
foreach name {NETLIST SDC LOAD_VCD IDLE_VCD} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        stop "input $name is not given or not readable"
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && ![file readable $::env(SPEF)]} {
    stop "SPEF $::env(SPEF) is not readable"
}

# TYPICAL CORNER
# The SRAMs have a typical view only. Their power is read but left out of the comparison.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_liberty $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
    read_liberty $srams/lib/${macro}_TT_1p8V_25C.lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design rubythroat
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} else {
    set parasitics "none (pin loads only)"
}

proc standard_cell_power {window vcd} {
    upvar #0 scope scope
    utl::teeStringBegin
    read_vcd -scope $scope $vcd
    set messages [utl::teeStringEnd]
    if {![regexp {Annotated (\d+) pin activities} $messages -> annotated]} {
        stop "no activity annotated from $vcd"
    }
    if {[regexp {vcd period .* differs from SDC clock period} $messages]} {
        stop "the $window dump does not run the clocks at the SDC's periods"
    }

    # Every pin left out of the dump would take the default input activity instead.
    utl::teeStringBegin
    report_activity_annotation
    set messages [utl::teeStringEnd]
    if {![regexp {unannotated\s+(\d+)} $messages -> unannotated]} {
        stop "no annotation report for the $window window"
    }
    if {$unannotated > 0.05 * ($annotated + $unannotated)} {
        stop "the $window dump leaves $unannotated pins unannotated, against $annotated annotated (scope $scope?)"
    }

    # design_power gives internal, switching, leakage and total for the design, sequential, combinational,
    # clock, macro and pad groups, in that order.
    set power [sta::design_power [sta::cmd_scene]]
    if {[llength $power] != 24} {
        stop "design_power gave [llength $power] values"
    }
    set total [lindex $power 3]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    puts "$window window: $annotated pins annotated, $unannotated not, total [format %.3f [expr {$total * 1e3}]] mW,\
        SRAM [format %.3f [expr {$macro * 1e3}]] mW"
    report_power
    return [expr {$total - $macro - $pad}]
}

# WINDOWS
set load [standard_cell_power "full load" $::env(LOAD_VCD)]
set idle [standard_cell_power idle $::env(IDLE_VCD)]
if {$load <= 0} {
    stop "full-load standard-cell power is not positive"
}

# VERDICT
set ratio_pct [expr {100.0 * $idle / $load}]
puts ""
puts "netlist $::env(NETLIST), parasitics $parasitics, cells tt_025C_1v80, SRAM typical view"
puts "standard-cell power, full load  [format %8.3f [expr {$load * 1e3}]] mW"
puts "standard-cell power, idle       [format %8.3f [expr {$idle * 1e3}]] mW"
puts "idle / full load                [format %8.2f $ratio_pct] %   (limit $limit_pct %)"
if {$ratio_pct > $limit_pct} {
    puts "FAIL idle power: [format %.2f $ratio_pct] % of full load, above $limit_pct %"
    exit 1
}
puts "PASS idle power"
