set skew_limit [expr {[info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.7}]

# Port 1 and port 0 read data is valid from the falling edge until the macro precharges after the next rising
# edge. The kit states no figure for that hold (its Verilog model's T_HOLD of 1 ns is marked arbitrary), so we
# allow a capture register to be clocked at most 0.1 ns after its macro's clock pin. A register clocked early
# only moves the capture towards the falling edge, which the setup check of the Liberty arc covers.
set capture_limit [expr {[info exists ::env(CAPTURE_LIMIT_NS)] ? $::env(CAPTURE_LIMIT_NS) : 0.1}]

proc stop {message} {
    puts "FAIL core_clk skew: $message"
    exit 1
}

# INPUTS
foreach name {DB SDC CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "input $name is not given"
    }
}
foreach name {DB SDC} {
    if {![file readable $::env($name)]} {
        stop "$name $::env($name) is not readable"
    }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
    stop "SPEF $spef is not readable"
}

# CORNER
# One corner per session. The SRAMs have a typical view only, so their clock pin loads are typical at both.
set corner $::env(CORNER)
switch $corner {
    slow { set library sky130_fd_sc_hd__ss_100C_1v60 }
    fast { set library sky130_fd_sc_hd__ff_n40C_1v95 }
    default { stop "corner $corner is neither slow nor fast" }
}
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
read_liberty $cells/lib/$library.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty $srams/lib/${macro}_TT_1p8V_25C.lib
}

# DESIGN
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    source flow/rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (slow corner wires)"
}

# Skew is a property of the tree, so the OCV derates of the SDC are taken out.
unset_timing_derate

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
        stop "no rising clock arrival at [get_full_name $pin]"
    }
    return $time
}

# SINKS
# Clock pins of the edge-triggered registers on core_clk and both clock pins of every SRAM. The clock gates
# are no registers to OpenSTA and stay out.
set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
set macros [get_cells -filter "is_memory" *]
if {[llength $sinks] < 100} {
    stop "only [llength $sinks] core_clk register clock pins found"
}
if {![llength $macros]} {
    stop "no SRAM macro found"
}

set register_clock [dict create]
foreach pin $sinks {
    dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}

set earliest ""
set latest ""
proc note {pin time} {
    upvar #0 earliest earliest latest latest
    if {$earliest eq "" || $time < [lindex $earliest 1]} {
        set earliest [list [get_full_name $pin] $time]
    }
    if {$latest eq "" || $time > [lindex $latest 1]} {
        set latest [list [get_full_name $pin] $time]
    }
}
foreach pin $sinks {
    note $pin [arrival $pin]
}
set macro_pins 0
foreach macro $macros {
    foreach name {clk0 clk1} {
        set pin [get_pins -quiet [get_full_name $macro]/$name]
        if {![llength $pin]} {
            stop "[get_full_name $macro] has no pin $name"
        }
        note $pin [arrival $pin]
        incr macro_pins
    }
}
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

# CAPTURE REGISTERS
# The registers that capture each port's read data are found by tracing from the macro's data outputs through
# buffers and the hold multiplexers to the first register inputs.
proc capture_registers {outputs} {
    upvar #0 register_clock register_clock
    set registers {}
    set front $outputs
    set seen {}
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach driver $front {
            foreach net [get_nets -quiet -of_objects $driver] {
                foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                    set cell [get_full_name [get_cells -of_objects $load]]
                    if {[dict exists $register_clock $cell]} {
                        if {$cell ni $registers} {
                            lappend registers $cell
                        }
                    } elseif {![dict exists $seen $cell]} {
                        dict set seen $cell 1
                        lappend next {*}[get_pins -quiet -of_objects [get_cells $cell] -filter "direction==output"]
                    }
                }
            }
        }
        set front $next
    }
    return $registers
}

set captures {}
set capture_failures 0
foreach macro $macros {
    set name [get_full_name $macro]
    foreach port {0 1} {
        set clock_pin [get_pins $name/clk$port]
        set clock_time [arrival $clock_pin]
        set registers {}
        set used 0
        foreach output [get_pins $name/dout$port*] {
            set net [get_nets -quiet -of_objects $output]
            if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
                continue
            }
            incr used
            set found [capture_registers $output]
            if {![llength $found]} {
                stop "[get_full_name $output] reaches no core_clk register"
            }
            foreach register $found {
                if {$register ni $registers} {
                    lappend registers $register
                }
            }
        }
        if {!$used} {
            continue
        }
        set worst ""
        foreach register $registers {
            set lag [expr {[arrival [dict get $register_clock $register]] - $clock_time}]
            if {$worst eq "" || $lag > [lindex $worst 1]} {
                set worst [list $register $lag]
            }
        }
        lappend captures [list $name/clk$port [llength $registers] {*}$worst]
        if {[lindex $worst 1] > $capture_limit} {
            incr capture_failures
        }
    }
}

# REPORT
proc ns {time} {
    return [format %.3f $time]
}
puts ""
puts "corner $corner ($library), database $::env(DB), parasitics $parasitics"
puts "core_clk sinks: [llength $sinks] register clock pins, $macro_pins SRAM clock pins"
puts "earliest [ns [lindex $earliest 1]] ns at [lindex $earliest 0]"
puts "latest   [ns [lindex $latest 1]] ns at [lindex $latest 0]"
puts "skew     [ns $skew] ns (limit $skew_limit ns)"
puts ""
puts "capture register clock after its macro's clock pin (limit $capture_limit ns):"
puts [format "  %-44s %9s %9s  %s" "macro clock pin" registers "lag ns" "latest register"]
foreach capture $captures {
    lassign $capture pin count register lag
    puts [format "  %-44s %9d %9s  %s" $pin $count [ns $lag] $register]
}
puts ""

set failed 0
if {$skew > $skew_limit} {
    puts "FAIL core_clk skew at the $corner corner: [ns $skew] ns, above $skew_limit ns"
    set failed 1
}
if {$capture_failures} {
    puts "FAIL read capture at the $corner corner: $capture_failures macro ports with a register more than $capture_limit ns late"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS core_clk skew at the $corner corner"
