# Shared by the repair rounds (flow/eco.tcl) and the skew mend (flow/eco_skew.tcl), after flow/eco_balance.tcl.

# The worst setup slack at the D pins of the registers below a clock net, through clock buffers and delay cells.
proc below_data_slack {net} {
    set worst inf
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach n $front {
            foreach load [loads_of $n] {
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[is_tree_cell $inst] || [string match sky130_fd_sc_hd__clkdlybuf* $master]} {
                    set output [output_of $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                    continue
                }
                if {[$inst findITerm D] eq "NULL"} {
                    continue
                }
                set slack [get_property [get_pins [sta_name "[$inst getName]/D"]] slack_max]
                if {[string is double -strict $slack] && $slack < $worst} {
                    set worst $slack
                }
            }
        }
        set front $next
    }
    return $worst
}

# LAUNCH GATES
# In release run 1.3b the heap's broadcast into the cache and count registers began round 1 at -1.17 ns on
# extraction: 3,219 of the 3,310 failing endpoints were launched by the eight extract0_neuron registers, which
# hang 1.0 ns below the capture side's clock behind the extract gate's copy, while every register behind that
# copy had 2.7 ns or more of setup slack at its D pin. The gate of a register that launches a setup miss is
# therefore hung one level higher in the tree, again while the move pays: its registers come earlier by the
# saving, which the paths into them and into its enable can spare. A move is made only where the setup slack
# at every D pin below the gate and at the gate's enable keeps the saving and the margin, where the gate's
# earliest register stays no earlier than the floor (so that the early-leaf balance leaves it, and the spread
# between registers does not grow), and where the buffer above stands within 200 um of the gate. The hold
# misses that the earlier launch makes (scan inputs of the next registers) are left to the round's hold repair.
proc clock_gate_above {inst} {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL"} {
        return NULL
    }
    set net [$clk getNet]
    for {set level 0} {$level < 12 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[$cell getMaster] getName]]} {
            return $cell
        }
        if {![is_tree_cell $cell] && ![string match sky130_fd_sc_hd__clkdlybuf* [[$cell getMaster] getName]]} {
            return NULL
        }
        set input [input_of $cell]
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}
proc pull_launch_gates {label floor margin max_moves} {
    set times [arrivals]
    set moves 0
    set refused {}
    while {$moves < $max_moves} {
        set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0]
        if {![llength $paths]} {
            break
        }
        # The path ends are gone once the timer runs again: their start points and slacks are read first.
        set starts {}
        foreach path $paths {
            set start [get_property $path startpoint]
            if {![get_property $start is_port]} {
                lappend starts [list [get_full_name $start] [get_property $path slack]]
            }
        }
        set moved 0
        set seen {}
        foreach entry $starts {
            lassign $entry start_name path_slack
            set inst [$::block findInst [db_name [regsub {/[^/]+$} $start_name ""]]]
            if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
                continue
            }
            set gate [clock_gate_above $inst]
            if {$gate eq "NULL" || [dict exists $refused [$gate getName]] || [dict exists $seen [$gate getName]]} {
                continue
            }
            dict set seen [$gate getName] 1
            set gate_name [sta_name [$gate getName]]
            set clk [$gate findITerm CLK]
            set gclk [$gate findITerm GCLK]
            set driver [[$clk getNet] getFirstOutput]
            if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
                dict set refused [$gate getName] 1
                note "launch gate $gate_name: no clock buffer above it"
                continue
            }
            set buffer [$driver getInst]
            set input [input_of $buffer]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                dict set refused [$gate getName] 1
                continue
            }
            set reach [distance [inst_xy $buffer] [inst_xy $gate]]
            set saving [expr {[pin_arrival $clk] - [pin_arrival $input]}]
            set below [branch_times [$gclk getNet] $times]
            if {![llength $below]} {
                dict set refused [$gate getName] 1
                continue
            }
            set earliest [tcl::mathfunc::min {*}$below]
            set data_slack [below_data_slack [$gclk getNet]]
            set enable_slack [get_property [get_pins $gate_name/GATE] slack_max]
            set why ""
            if {$reach > 200000} {
                set why [format "%s stands %.0f um away" [$buffer getName] [expr {$reach / 1000.0}]]
            } elseif {$earliest - $saving < $floor} {
                set why [format "its earliest register would come at %.3f ns, before the floor %.3f ns" [expr {$earliest - $saving}] $floor]
            } elseif {$data_slack < $saving + $margin} {
                set why [format "its registers' data has %.3f ns" $data_slack]
            } elseif {$enable_slack < $saving + $margin} {
                set why [format "its enable has %.3f ns" $enable_slack]
            }
            if {$why ne ""} {
                dict set refused [$gate getName] 1
                note [format "launch gate %s (path slack %.3f ns): above %s it would save %.3f ns, but %s; left" \
                    $gate_name $path_slack [$buffer getName] $saving $why]
                continue
            }
            set old [$clk getNet]
            $clk disconnect
            $clk connect [$input getNet]
            touch [$input getNet]
            remove_unloaded $old
            note [format "launch gate %s (path slack %.3f ns): hung above %s, %.3f ns earlier (earliest register %.3f ns, data slack %.3f ns, enable slack %.3f ns)" \
                $gate_name $path_slack [$buffer getName] $saving [expr {$earliest - $saving}] $data_slack $enable_slack]
            incr moves
            set moved 1
            break
        }
        if {!$moved} {
            break
        }
        set times [arrivals]
    }
    note "$label: clock gates hung higher for their launches: $moves"
    return $moves
}
