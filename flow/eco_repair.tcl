# Targeted repairs of the ECO rounds (flow/eco.tcl), made on extracted parasitics where the resizer's own
# repairs leave a miss: its decisions on a net follow the placement estimate of that net's wires, and a net that
# it makes is timed with no wires at all (EST-0027), so that closure run 2 kept three misses after two rounds.
# The caller sets ::block.

# The database escapes the brackets of bus bits, and the timer's names do not.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc sta_name {name} {
    return [string map {\\ ""} $name]
}
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}
proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc unique_name {base} {
    for {set index 0} {[$::block findInst "${base}$index"] ne "NULL" || [$::block findNet "${base}${index}_net"] ne "NULL"} {incr index} {
    }
    return "${base}$index"
}
# A buffer whose output drives nothing goes, and the buffer before it if that then drives nothing.
proc remove_dangling {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# A net that drives nothing loses its driver when that is logic, and the nets behind it follow. After an
# enable copy the original last logic drove a net with no load, whose driver pin no global route reached, and
# detailed routing stopped on it (DRT-0222 in release run 1.2's second round). Registers, clock gates and
# macros stay.
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND}} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            return
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

# The slew violators that the timer reports, as timer pin names. Every line of the report is read: a line
# that is neither a header nor a violator stops the step.
proc slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set pins {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            close $channel
            error "eco: unread line in $file: $line"
        }
        lappend pins [list $pin $limit $slew]
    }
    close $channel
    return $pins
}

# FAR LOADS
# A signal net whose routed wire slows its far loads past the limit while its driver's output stays within it
# (closure run 2: a buf_12 over 423 um read 0.93 ns at its loads on extracted parasitics, 0.22 ns on the
# estimate, which the resizer follows) gets a buf_8 half way to those loads, driving them. A driver whose own
# output is over the limit and that the resizer cannot size up (a register) gets a buf_4 beside it for its loads
# more than 50 um away. The resizer's pass on the estimate afterwards sizes the new cells.
proc far_load_buffers {limit file} {
    set done {}
    set added 0
    foreach violator [slew_violators $file] {
        lassign $violator name pin_limit slew
        set pin [get_pins -quiet $name]
        if {$pin eq "" || $pin_limit < $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set dnet [$::block findNet [db_name [get_full_name $net]]]
        if {$dnet eq "NULL" || [$dnet getSigType] ne "SIGNAL" || [dict exists $done [$dnet getName]]} {
            continue
        }
        dict set done [$dnet getName] 1
        set driver [$dnet getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set dinst [$driver getInst]
        if {[[$dinst getMaster] isBlock]} {
            continue
        }
        set driver_pin [get_pins [sta_name "[$dinst getName]/[[$driver getMTerm] getName]"]]
        set driver_slew [get_property $driver_pin slew_max]
        set driver_xy [inst_xy $dinst]
        set loads {}
        set far {}
        foreach iterm [$dnet getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load_name [sta_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set load_pin [get_pins $load_name]
            set xy [inst_xy [$iterm getInst]]
            if {$driver_slew <= $limit} {
                if {[get_property $load_pin slew_max] > $limit} {
                    lappend far [list $load_pin $xy]
                }
            } elseif {[$dinst findITerm CLK] ne "NULL" && [distance $xy $driver_xy] > 50000} {
                lappend far [list $load_pin $xy]
            }
        }
        if {![llength $far]} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach load $far {
            lassign [lindex $load 1] lx ly
            set x [expr {$x + $lx}]
            set y [expr {$y + $ly}]
        }
        set x [expr {$x / [llength $far]}]
        set y [expr {$y / [llength $far]}]
        lassign $driver_xy dx dy
        if {$driver_slew <= $limit} {
            set cell sky130_fd_sc_hd__buf_8
            set x [expr {($x + $dx) / 2}]
            set y [expr {($y + $dy) / 2}]
            set kind "far loads"
        } else {
            set cell sky130_fd_sc_hd__buf_4
            set x $dx
            set y $dy
            set kind "register output"
        }
        set base [unique_name "eco_far_"]
        insert_buffer -buffer_cell $cell -net $net -load_pins [lmap load $far {lindex $load 0}] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $base -net_name "${base}_net"
        incr added
        puts [format "eco: %s of %s (driver slew %.3f ns): %d loads behind a %s" $kind [get_full_name $net] \
            $driver_slew [llength $far] $cell]
    }
    puts "eco: far-load buffers added: $added"
    return $added
}

# MACRO OUTPUTS
# An SRAM output that drives a single buffer standing more than 30 um from the pin gets that buffer moved in
# front of the pin (closure run 2: dout1[28] of a level-2 bank drove a buf_4 88 um away, 29.06 fF against the
# macro's 27.56 fF limit). Capture registers, which the placement stage fixed in front of their pins, are
# left as they are. Returns the names of the cells moved, for the legalizer to free them.
proc macro_output_loads {} {
    set moved {}
    foreach macro [$::block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] != 1} {
                continue
            }
            set inst [[lindex $loads 0] getInst]
            if {![is_buffer $inst] || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            set far [distance [list $pin_x $pin_y] [inst_xy $inst]]
            if {$far <= 30000} {
                continue
            }
            # Just outside the macro's edge nearest the pin.
            set moves [list [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - 10000}] $pin_y] \
                [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + 5000}] $pin_y] \
                [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - 5000}]] \
                [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + 2720}]]]
            lassign [lindex [lsort -real -index 0 $moves] 0] edge x y
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            lappend moved [$inst getName]
            puts [format "eco: %s/%s drives %s %.0f um away; moved in front of the pin" [$macro getName] \
                [[$iterm getMTerm] getName] [$inst getName] [expr {$far / 1000.0}]]
        }
    }
    puts "eco: buffers moved to macro outputs: [llength $moved]"
    return $moved
}

# GATE ENABLES
# A clock gate's enable that misses setup by more than the margin, where the path comes nearer the gate before
# its last logic cells than those cells stand, gets a copy of those cells (at most three, the last stages
# before the gate other than buffers) beside the gate, fed from the nearest point of the path: every cell
# between that point and the copied cells is a non-inverting buffer, so the copy computes the same enable.
# Closure run 2 missed by 0.52 ns on a clone of the register port's gate, whose enable ran 2,600 um from the
# heap logic to the gate's first copy in the south-west corner and 620 um back north to the clone, while the
# path had passed 480 um from the clone. Old cells keep their loads; buffers left driving nothing go.
proc enable_copies {margin} {
    set copies 0
    foreach gate [$::block getInsts] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
            continue
        }
        set gate_pin [get_pins [sta_name [$gate getName]]/GATE]
        set end [lindex [find_timing_paths -to $gate_pin -path_delay max] 0]
        if {$end eq ""} {
            continue
        }
        set slack [get_property $end slack]
        if {$slack >= $margin} {
            continue
        }
        # The path's stages: each cell with the pin it is entered by and the pin it drives.
        set stages {}
        set entry ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {[string first / $name] < 0} {
                set entry ""
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set entry $name
                continue
            }
            set inst [$::block findInst [db_name [string range $name 0 [expr {[string last / $name] - 1}]]]]
            if {$inst ne "NULL"} {
                lappend stages [list $inst $entry $name]
            }
            set entry ""
        }
        set gate_xy [inst_xy $gate]
        # The last logic stage, and the logic stages right before it.
        set last -1
        for {set index [expr {[llength $stages] - 1}]} {$index >= 0} {incr index -1} {
            if {![is_buffer [lindex $stages $index 0]]} {
                set last $index
                break
            }
        }
        if {$last < 1} {
            continue
        }
        set first $last
        while {$first > 0 && $last - $first < 2 && ![is_buffer [lindex $stages [expr {$first - 1}] 0]] &&
               [[lindex $stages [expr {$first - 1}] 0] findITerm CLK] eq "NULL"} {
            incr first -1
        }
        # The nearest point of the run of buffers before them, or of the stage that drives that run.
        set nearest ""
        for {set index [expr {$first - 1}]} {$index >= 0} {incr index -1} {
            set inst [lindex $stages $index 0]
            set d [distance [inst_xy $inst] $gate_xy]
            if {$nearest eq "" || $d < [lindex $nearest 1]} {
                set nearest [list $index $d]
            }
            if {![is_buffer $inst]} {
                break
            }
        }
        if {$nearest eq ""} {
            continue
        }
        lassign $nearest tap tap_distance
        set tail_distance [distance [inst_xy [lindex $stages $first 0]] $gate_xy]
        if {$tail_distance - $tap_distance < 200000 || [lindex $stages $first 1] eq ""} {
            puts [format "eco: enable of %s at %.3f ns slack; its last logic stands %.0f um from the gate, the path's nearest point %.0f um: no copy" \
                [$gate getName] $slack [expr {$tail_distance / 1000.0}] [expr {$tap_distance / 1000.0}]]
            continue
        }
        set tap_inst [lindex $stages $tap 0]
        set tap_pin [lindex $stages $tap 2]
        set source [$::block findNet [db_name [get_full_name [get_nets -of_objects [get_pins $tap_pin]]]]]
        set old_net [[$gate findITerm GATE] getNet]
        set cells {}
        for {set index $first} {$index <= $last} {incr index} {
            lassign [lindex $stages $index] inst entry
            set entry_term [string range $entry [expr {[string last / $entry] + 1}] end]
            set name [unique_name "[$inst getName]_en"]
            set copy [odb::dbInst_create $::block [$inst getMaster] $name]
            set copy_net [odb::dbNet_create $::block "${name}_net"]
            foreach iterm [$inst getITerms] {
                set term [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    if {$term eq $entry_term} {
                        [$copy findITerm $term] connect $source
                    } else {
                        [$copy findITerm $term] connect [$iterm getNet]
                    }
                } elseif {[$iterm isOutputSignal]} {
                    [$copy findITerm $term] connect $copy_net
                }
            }
            lassign $gate_xy gx gy
            $copy setLocation [expr {round($gx) - 5000 * ($last - $index + 1)}] [expr {round($gy)}]
            $copy setPlacementStatus PLACED
            set source $copy_net
            lappend cells $name
            incr copies
        }
        [$gate findITerm GATE] disconnect
        [$gate findITerm GATE] connect $source
        remove_unloaded $old_net
        puts [format "eco: enable of %s at %.3f ns slack; its last logic stood %.0f um from the gate: %s copied beside it, fed from %s at %.0f um" \
            [$gate getName] $slack [expr {$tail_distance / 1000.0}] $cells [$tap_inst getName] [expr {$tap_distance / 1000.0}]]
    }
    puts "eco: enable cells copied beside clock gates: $copies"
    return $copies
}
