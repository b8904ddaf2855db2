# PORT FIGURES OF THE BLOCK OR OF ITS TIMING MODEL
# Times the functional mode at one corner, either the block itself (VIEW=block, in openroad: the final
# database with the corner's extracted parasitics, as flow/timing.tcl times it) or one instance of its
# Liberty model in a top whose ports carry the block's names (VIEW=model, in sta). Both read the block's SDC
# unchanged, with its derates and clock uncertainty, and then set every port budget to zero against its
# clock's edge at the block's clock port, with no reference pin. The figures of the two views then mean the
# same thing: the slack that each port leaves when its signal changes exactly at the clock edge.
# Writes one line a port to TABLE: for an input its setup and hold slack, for an output its latest and earliest
# arrival, each for a rising and a falling signal at the port, and whether any path of the port passes an SRAM
# (block view only).
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set corner $::env(CORNER)
set view $::env(VIEW)
if {$view ni {block model}} {
    puts "FAIL VIEW must be block or model, not $view"
    exit 1
}

# The SDC without its port budgets (an input or output delay, once set against a reference pin, can be neither
# replaced nor unset), written beside TABLE. A budget command over more than one line stops the run.
proc budget_free_sdc {} {
    set channel [open constraints/rubythroat_func.sdc]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set removed 0
    foreach line $lines {
        if {[regexp {^\s*set_(input|output)_delay\M} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                error "model ports: a port budget continues over a line: $line"
            }
            incr removed
            continue
        }
        lappend kept $line
    }
    if {!$removed} {
        error "model ports: no port budget found in the SDC"
    }
    set file $::env(TABLE).sdc
    set channel [open $file w]
    puts $channel [join $kept \n]
    close $channel
    return $file
}

# BLOCK
if {$view eq "block"} {
    set kit $::env(KIT)
    set channel [open $kit/macros.txt]
    set macros [split [string trim [read $channel]] \n]
    close $channel
    read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $cells/lef/sky130_fd_sc_hd.lef
    foreach macro $macros {
        read_lef $kit/$macro.lef
    }
    read_liberty $cells/lib/sky130_fd_sc_hd__$corner.lib
    foreach macro $macros {
        read_liberty $kit/$macro.lib
    }
    set_thread_count $::env(THREADS)
    read_db $::env(DB)
    set ::clock_tree_built 1
    read_sdc [budget_free_sdc]
    read_spef $::env(SPEF)
}

# MODEL
# The model's clock pins get the top's clocks with no tree of their own: the model's arcs hold the block's
# insertion delay.
if {$view eq "model"} {
    read_liberty $cells/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $::env(MODEL)
    set cell [get_lib_cells rubythroat_$corner/rubythroat]
    set declarations {}
    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set name [get_name $port]
        set range ""
        regexp {\[[0-9]+:[0-9]+\]} [$port bus_name] range
        lappend names $name
        lappend declarations "  [get_property $port direction] $range $name;"
    }
    $ports finish
    set top_file $::env(TABLE).top.v
    set top [open $top_file w]
    puts $top "module rubythroat_top ([join $names {, }]);"
    puts $top [join $declarations \n]
    set connections {}
    foreach name $names {
        lappend connections ".$name\($name\)"
    }
    puts $top "  rubythroat u_block ([join $connections {, }]);"
    puts $top "endmodule"
    close $top
    read_verilog $top_file
    link_design rubythroat_top
    set ::clock_tree_built 1
    read_sdc [budget_free_sdc]
}

# INTERFACES
# The ports of each interface and the clock that the SDC times them on. The resets are bounded by a maximum
# delay that ignores clock latency, which the model writer turns into a setup arc against the clock, so they
# have no budget to compare and are left out.
set interfaces {
    spike core_clk {spike_valid spike_axon[*] spike_stamp[*] spike_ready}
    event core_clk {event_ready event_valid event_data[*]}
    timestep core_clk {ts_strobe ts_count[*]}
    register reg_clk {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
    scan core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
        scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    scan reg_clk {scan_in[7] scan_out[7]}
}

# ZERO BUDGETS
foreach {name clock patterns} $interfaces {
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            puts "FAIL no port $pattern of the $name interface"
            exit 1
        }
        foreach port $ports {
            if {[get_property $port direction] eq "input"} {
                set_input_delay 0.0 -clock [get_clocks $clock] $port
            } else {
                set_output_delay 0.0 -clock [get_clocks $clock] $port
            }
        }
    }
}

# Worst slack over the paths from or to a port, for one data transition at the port (rise or fall).
proc worst_slack {side transition end port} {
    set worst ""
    foreach path [find_timing_paths -${transition}_$end $port -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "-" : [format %.6f $worst]}]
}
# Latest (max) or earliest (min) arrival at an output for one transition, from the launching clock edge.
proc output_arrival {side transition port} {
    set found ""
    foreach path [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {$found eq "" || ($side eq "max" && $arrival > $found) || ($side eq "min" && $arrival < $found)} {
            set found $arrival
        }
    }
    return [expr {$found eq "" ? "-" : [format %.6f $found]}]
}

# SRAM PATHS
# In the block view: whether any timed path from an input reaches an SRAM pin or passes through an SRAM, or
# any path to an output passes through one. Those arcs rest on the SRAMs' typical-only view.
if {$view eq "block"} {
    set memories [get_cells -filter "is_memory" *]
    set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
    set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
}
proc sram_paths {port} {
    global view memory_inputs memory_outputs
    if {$view ne "block"} {
        return -
    }
    if {[get_property $port direction] eq "input"} {
        set found [llength [find_timing_paths -from $port -to $memory_inputs -path_delay min_max \
            -group_path_count 1 -unique_paths_to_endpoint]]
        incr found [llength [find_timing_paths -from $port -through $memory_outputs -path_delay min_max \
            -group_path_count 1]]
    } else {
        set found [llength [find_timing_paths -through $memory_outputs -to $port -path_delay min_max \
            -group_path_count 1]]
    }
    return [expr {$found ? "sram" : "none"}]
}

set table [open $::env(TABLE) w]
puts $table "# view $view, corner $corner"
# The slew at each clock port, which the SDC's driving cell gives it at the block's own clock input load.
if {$view eq "block"} {
    foreach clock {core_clk reg_clk} {
        set port [get_ports $clock]
        puts $table [format "clock %s slew_rise %.6f slew_fall %.6f" $clock [get_property $port slew_max_rise] \
            [get_property $port slew_max_fall]]
    }
}
puts $table "# input:  port interface in setup_rise setup_fall hold_rise hold_fall sram (slacks, ns)"
puts $table "# output: port interface out latest_rise latest_fall earliest_rise earliest_fall sram (arrivals, ns)"
set count 0
foreach {name clock patterns} $interfaces {
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] eq "input"} {
                set row [list [get_full_name $port] $name in]
                foreach {side transition} {max rise max fall min rise min fall} {
                    lappend row [worst_slack $side $transition from $port]
                }
            } else {
                set row [list [get_full_name $port] $name out]
                foreach {side transition} {max rise max fall min rise min fall} {
                    lappend row [output_arrival $side $transition $port]
                }
            }
            lappend row [sram_paths $port]
            puts $table [join $row " "]
            incr count
        }
    }
}
close $table
puts "view $view, corner $corner: $count ports written to $::env(TABLE)"
