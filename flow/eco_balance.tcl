# Shared by the clock ECO (flow/eco_clock.tcl) and the repair rounds (flow/eco.tcl): queries on the clock tree,
# clock arrivals at the slow corner, and the balancing of early leaves with delay cells.
# The caller sets ::block, ::report (a channel) and ::balance_estimate.

proc note {text} {
    puts $text
    puts $::report $text
}

# Nets whose pins change lose their wires at the end, and are routed again.
set touched {}
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched [$net getName] 1
    }
}

proc is_tree_cell {inst} {
    return [regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|inv|buf|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc is_clock_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# Clock arrival of every core_clk register and SRAM clock pin at the slow corner.
proc sink_pins {} {
    set pins [all_registers -clock core_clk -edge_triggered -clock_pins]
    foreach macro [get_cells -filter "is_memory" *] {
        lappend pins {*}[get_pins [get_full_name $macro]/clk*]
    }
    return $pins
}
# With ::balance_estimate set, on the placement estimate and without the SDC's derates (skew is a property of
# the tree); else on the parasitics read and with the derates that the repairs work with, where only the
# spread between registers counts.
proc arrivals {} {
    if {$::balance_estimate} {
        estimate_parasitics -placement
        unset_timing_derate
    }
    set times {}
    foreach pin [sink_pins] {
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
            error "clock ECO: no clock arrival at [get_full_name $pin]"
        }
        dict set times [get_full_name $pin] $time
    }
    return $times
}
proc summary {label times} {
    set order [lsort -real -stride 2 -index 1 $times]
    note "  earliest: [lrange $order 0 5]"
    note "  latest:   [lrange $order end-5 end]"
    set values [lsort -real [dict values $times]]
    set count [llength $values]
    set median [lindex $values [expr {$count / 2}]]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    note [format "%-28s %5d sinks  earliest %.3f  p2 %.3f  median %.3f  mean %.3f  p98 %.3f  latest %.3f  spread %.3f ns" \
        $label $count [lindex $values 0] [lindex $values [expr {$count / 50}]] $median $mean \
        [lindex $values [expr {$count - 1 - $count / 50}]] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
    return $median
}
proc worst_clock_slew {} {
    set worst 0.0
    foreach pin [sink_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}


proc is_dummy {inst} {
    set output [output_of $inst]
    return [expr {$output eq "NULL" || [$output getNet] eq "NULL" ||
        (![llength [loads_of [$output getNet]]] && ![llength [[$output getNet] getBTerms]])}]
}
proc place_at {inst x y} {
    $inst setOrient R0
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc leaf_earliest {net times} {
    set earliest ""
    foreach load [loads_of $net] {
        # The database escapes the brackets of bus bits, and the timer's names do not.
        set name [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[dict exists $times $name]} {
            set time [dict get $times $name]
            if {$earliest eq "" || $time < $earliest} {
                set earliest $time
            }
        }
    }
    return $earliest
}
proc leaf_latest {net times} {
    set latest ""
    foreach load [loads_of $net] {
        set name [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[dict exists $times $name]} {
            set time [dict get $times $name]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    return $latest
}
proc insert_delay {leaf base master} {
    # The first free name: each balancing pass adds its own cells.
    for {set index 0} {[$::block findInst "${base}$index"] ne "NULL" || [$::block findNet "${base}${index}_net"] ne "NULL"} {incr index} {
    }
    set name "${base}$index"
    set input [input_of $leaf]
    set source [$input getNet]
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    $input disconnect
    [input_of $cell] connect $source
    [output_of $cell] connect $net
    $input connect $net
    lassign [$leaf getLocation] x y
    place_at $cell $x [expr {$y + 2720}]
    touch $source
    touch $net
    return $name
}

# EARLY LEAVES
# A leaf whose registers are clocked more than 0.25 ns before the median gets a delay cell in front of its
# input, chosen to bring its earliest register to 0.1 ns before the median. A leaf still short after the
# largest cell gets a second one. The clock ECO balances on the placement estimate; each repair round balances
# again on the extracted parasitics, where the first trial found the front end's leaves 0.2 ns earlier than
# the estimate had put them.
proc balance_early {label} {
    set delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
        sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
    set times [arrivals]
    set median [summary "$label, before" $times]
    set early_limit [expr {$median - 0.25}]
    set target [expr {$median - 0.1}]
    # No size may make a family's latest register later than the latest of all before the balancing: in the
    # release run 1.1's clock step, an SRAM leaf family with one early member took a weak delay cell in front
    # of each member, and its 16 other registers moved from the middle to 5.23 ns, 0.28 ns after the latest.
    set latest_limit [tcl::mathfunc::max {*}[dict values $times]]
    # A leaf and the clones cut from it (named _split) form a family that takes one delay cell size, so that an
    # SRAM's capture registers stay within 0.1 ns after its clock pin.
    set families {}
    foreach inst [$::block getInsts] {
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [output_of $inst]
        if {$output eq "NULL" || ![is_clock_net [$output getNet]]} {
            continue
        }
        set earliest [leaf_earliest [$output getNet] $times]
        if {$earliest ne ""} {
            dict lappend families [regsub {_split[0-9]+$} [$inst getName] ""] [list $inst $earliest]
        }
    }
    set early {}
    dict for {family members} $families {
        set earliest [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
        if {$earliest < $early_limit} {
            lappend early [list $family $members $earliest]
        }
    }
    set delays 0
    for {set stage 0} {$stage < 2 && [llength $early]} {incr stage} {
        # The cells go in first; then every size is tried in all of them at once, one timing update a size,
        # and each family keeps the size that brings its earliest register nearest the target.
        set cells {}
        foreach entry $early {
            lassign $entry family members earliest
            set names {}
            foreach member $members {
                set leaf [lindex $member 0]
                lappend names [insert_delay $leaf "[$leaf getName]_delay" [lindex $delay_cells 0]]
                incr delays
            }
            lappend cells [list $family $members $earliest $names]
        }
        set trials {}
        foreach master $delay_cells {
            foreach entry $cells {
                foreach name [lindex $entry 3] {
                    replace_cell [get_cells $name] $master
                }
            }
            set times [arrivals]
            foreach entry $cells {
                lassign $entry family members
                set nets [lmap member $members {[output_of [lindex $member 0]] getNet}]
                dict set trials $family $master [list \
                    [tcl::mathfunc::min {*}[lmap net $nets {leaf_earliest $net $times}]] \
                    [tcl::mathfunc::max {*}[lmap net $nets {leaf_latest $net $times}]]]
            }
        }
        set early {}
        foreach entry $cells {
            lassign $entry family members earliest names
            set best ""
            set fallback ""
            dict for {master figures} [dict get $trials $family] {
                lassign $figures time latest
                if {$fallback eq "" || $latest < [lindex $fallback 3]} {
                    set fallback [list 0 $master $time $latest]
                }
                if {$latest > $latest_limit} {
                    continue
                }
                set miss [expr {abs($time - $target)}]
                if {$best eq "" || $miss < [lindex $best 0]} {
                    set best [list $miss $master $time $latest]
                }
            }
            # With no size within the limit, the one that leaves the family's latest register earliest.
            if {$best eq ""} {
                set best $fallback
            }
            lassign $best miss master time latest
            foreach name $names {
                replace_cell [get_cells $name] $master
            }
            note [format "early leaf %s (%d): %.3f ns, with %s %.3f ns (target %.3f), latest %.3f ns (limit %.3f)" \
                $family [llength $members] $earliest $master $time $target $latest $latest_limit]
            if {$time < $early_limit} {
                lappend early [list $family $members $time]
            }
        }
    }
    note "$label: delay cells added in front of early leaves: $delays"
    return $delays
}
