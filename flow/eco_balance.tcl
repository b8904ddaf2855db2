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
    align_captures $label $delay_cells
    return $delays
}

# READ CAPTURE
# An SRAM port's capture registers may be clocked at most 0.1 ns after its clock pin (the project's skew and
# read-capture check). The wide-leaf rule cuts an SRAM port's leaf into a family, and the family takes one
# delay cell size; but once the wide-branch rule had split a branch in parallel, the members of one family
# hung under different branch buffers, and in the first trial the registers of u_synapse_bank1's port 1
# came 0.21 ns after its clock pin on the clock step's estimate. Each family member other than the one that
# clocks the pin, whose latest register is more than 0.08 ns after the pin, gets the delay cell size in front
# of it that brings that register nearest the pin without passing it by more than 0.05 ns (else the
# smallest), all sizes tried at once, one timing update a size.
proc pin_family_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return NULL
    }
    set driver [[$net getFirstOutput] getInst]
    # A repeater beside the pin hangs on a member's net.
    if {[string match *_repeater [$driver getName]]} {
        set above [[input_of $driver] getNet]
        if {$above eq "NULL" || [$above getFirstOutput] eq "NULL"} {
            return NULL
        }
        set driver [[$above getFirstOutput] getInst]
    }
    return $driver
}
proc align_captures {label delay_cells} {
    set times [arrivals]
    set clones {}
    foreach inst [$::block getInsts] {
        if {[regexp {^(.*)_split[0-9]+$} [$inst getName] -> family]} {
            dict lappend clones $family $inst
        }
    }
    set members {}
    foreach macro [$::block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach port {clk0 clk1} {
            set iterm [$macro findITerm $port]
            set driver [pin_family_driver $iterm]
            if {$driver eq "NULL"} {
                continue
            }
            set pin_name [string map {\\ ""} "[$macro getName]/$port"]
            set family [regsub {_split[0-9]+$} [$driver getName] ""]
            set family_insts [expr {[dict exists $clones $family] ? [dict get $clones $family] : {}}]
            if {[$::block findInst $family] ne "NULL"} {
                lappend family_insts [$::block findInst $family]
            }
            foreach inst $family_insts {
                if {$inst eq $driver} {
                    continue
                }
                set delay [[input_of $inst] getNet]
                set delay [expr {$delay eq "NULL" ? "NULL" : [$delay getFirstOutput]}]
                if {$delay eq "NULL" || ![regexp {_delay[0-9]+$} [[$delay getInst] getName]]} {
                    continue
                }
                set latest [leaf_latest [[output_of $inst] getNet] $times]
                if {$latest ne "" && $latest > [dict get $times $pin_name] + 0.08} {
                    lappend members [list $inst [[$delay getInst] getName] $pin_name]
                }
            }
        }
    }
    if {![llength $members]} {
        note "$label: read capture families aligned: 0"
        return 0
    }
    set trials {}
    foreach master $delay_cells {
        foreach member $members {
            replace_cell [get_cells [string map {\\ ""} [lindex $member 1]]] $master
        }
        set times [arrivals]
        foreach member $members {
            lassign $member inst delay pin_name
            dict set trials $delay $master [list [leaf_latest [[output_of $inst] getNet] $times] [dict get $times $pin_name]]
        }
    }
    foreach member $members {
        lassign $member inst delay pin_name
        set best ""
        set fallback ""
        dict for {master figures} [dict get $trials $delay] {
            lassign $figures latest pin_time
            set lag [expr {$latest - $pin_time}]
            if {$fallback eq "" || $lag < [lindex $fallback 1]} {
                set fallback [list $master $lag]
            }
            if {$lag <= 0.05 && ($best eq "" || abs($lag) < abs([lindex $best 1]))} {
                set best [list $master $lag]
            }
        }
        if {$best eq ""} {
            set best $fallback
        }
        lassign $best master lag
        replace_cell [get_cells [string map {\\ ""} $delay]] $master
        note [format "read capture %s: member %s behind %s, now %s, latest register %.3f ns after the pin" \
            $pin_name [$inst getName] $delay $master $lag]
    }
    note "$label: read capture families aligned: [llength $members]"
    return [llength $members]
}

# SLOW CLOCK NETS
# Release run 1.1 failed sign-off on the clock nets' slews after both repair rounds: 6 pins over 0.5 ns at ss
# (worst 0.642 ns) and 13 clock pins over 150 ps at tt (worst 153.7 ps), which no step of the repair rounds
# looks at, since the resizer leaves clock nets alone. Each round therefore reads, on the extracted
# parasitics, every clock net whose loads see more than 0.45 ns at ss, or whose clock pins see more than
# 140 ps at tt, and splits it at the end of the round (split_clock_net).

# The worst slew at a pin at one corner, in ns.
proc corner_slew {pin corner} {
    set scenes [sta::find_scenes_matching $corner]
    if {![llength $scenes]} {
        error "eco: no scene $corner"
    }
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set slew [$vertex slew_scenes_string $rf $scenes max 0 6]
            if {![string is double -strict $slew]} {
                error "eco: unread slew '$slew' at [get_full_name $pin]"
            }
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}
# Names of the clock nets over either bar, with their figures: {name ss_load_slew tt_clock_pin_slew}.
proc slow_clock_nets {ss_limit tt_limit} {
    set found {}
    foreach net [$::block getNets] {
        if {![is_clock_net $net] || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set ss 0.0
        set tt 0.0
        foreach load [loads_of $net] {
            set inst [$load getInst]
            set pin [get_pins [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"]]
            set ss [expr {max($ss, [corner_slew $pin slow])}]
            if {![is_tree_cell $inst] && ![[$inst getMaster] isBlock]} {
                set tt [expr {max($tt, [corner_slew $pin typical])}]
            }
        }
        if {$ss > $ss_limit || $tt > $tt_limit} {
            lappend found [list [$net getName] $ss $tt]
        }
    }
    return $found
}
# A net driven by a buffer of the tree is split in two at the median of its loads along the longer side of
# their extent: the half farther from the driver gets a copy of the driver beside it, fed from the driver's
# input net. A clock gate below its largest size is sized up to sdlclkp_4. Anything else is only
# reported.
proc split_clock_net {name} {
    set net [$::block findNet $name]
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        if {$master eq "sky130_fd_sc_hd__sdlclkp_4"} {
            return "clock gate [$inst getName] already at its largest size; not repaired"
        }
        replace_cell [get_cells [string map {\\ ""} [$inst getName]]] sky130_fd_sc_hd__sdlclkp_4
        touch $net
        touch [[$inst findITerm CLK] getNet]
        return "clock gate [$inst getName] sized up from $master"
    }
    set loads [loads_of $net]
    if {![is_tree_cell $inst] || [llength $loads] < 2} {
        return "driver [$inst getName] ($master) with [llength $loads] loads; not repaired"
    }
    set sinks {}
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        lappend sinks [list $load $x $y]
    }
    set by_x [lsort -real -index 1 $sinks]
    set by_y [lsort -real -index 2 $sinks]
    set axis [expr {[lindex $by_x end 1] - [lindex $by_x 0 1] >= [lindex $by_y end 2] - [lindex $by_y 0 2] ? 1 : 2}]
    set sorted [expr {$axis == 1 ? $by_x : $by_y}]
    set middle [expr {[llength $sorted] / 2}]
    lassign [[output_of $inst] getAvgXY] found driver_x driver_y
    set halves {}
    foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
        set x 0.0
        set y 0.0
        foreach sink $half {
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        set x [expr {$x / [llength $half]}]
        set y [expr {$y / [llength $half]}]
        lappend halves [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $half]
    }
    lassign [lindex [lsort -real -index 0 $halves] end] distance x y half
    set source [[input_of $inst] getNet]
    # The copy loads the net above. A clock gate that drives that net is sized up to sdlclkp_4; a net above
    # that already reads over 0.35 ns at ss and whose driver can grow no more is left alone. In the second
    # trial, a cache group gate's output net took a copy in each of two rounds and read 0.625 ns at ss at
    # sign-off.
    set above [$source getFirstOutput]
    if {$above ne "NULL"} {
        set above_inst [$above getInst]
        set above_master [[$above_inst getMaster] getName]
        set above_slew 0.0
        foreach load [loads_of $source] {
            set pin [get_pins [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
            set above_slew [expr {max($above_slew, [corner_slew $pin slow])}]
        }
        if {[string match sky130_fd_sc_hd__sdlclkp_* $above_master] && $above_master ne "sky130_fd_sc_hd__sdlclkp_4"} {
            replace_cell [get_cells [string map {\\ ""} [$above_inst getName]]] sky130_fd_sc_hd__sdlclkp_4
            touch $source
            touch [[$above_inst findITerm CLK] getNet]
        } elseif {$above_slew > 0.35 && ($above_master in {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkbuf_16} ||
                  ![is_tree_cell $above_inst])} {
            return [format "%s: the net above, %s, reads %.3f ns at ss and its driver %s can grow no more; not split" \
                $name [$source getName] $above_slew $above_master]
        }
    }
    # Behind a balancing delay cell that drives this buffer alone, the copy gets a copy of the delay cell too,
    # so that both halves keep the delay.
    set delay NULL
    set delay_driver [$source getFirstOutput]
    if {$delay_driver ne "NULL" && [llength [loads_of $source]] == 1 &&
        [regexp {_delay[0-9]+$} [[$delay_driver getInst] getName]]} {
        set delay [$delay_driver getInst]
    }
    # The copy stands beside the driver, so that the net above does not run out to it. In the first trial the
    # copies stood at their halves' centres, up to 926 um out, and the next extraction read the nets above
    # them at up to 1.86 ns at ss (a clock gate's output that fed such a copy 454 um away), with setup at
    # -2.77 ns and hold at -1.60 ns.
    lassign [$inst getLocation] x y
    set y [expr {$y + 2720}]
    set clone_name "[$inst getName]_slew"
    for {set index 1} {[$::block findInst $clone_name] ne "NULL" || [$::block findNet "${clone_name}_net"] ne "NULL"} {incr index} {
        set clone_name "[$inst getName]_slew$index"
    }
    set clone [odb::dbInst_create $::block [$inst getMaster] $clone_name]
    set clone_net [odb::dbNet_create $::block "${clone_name}_net"]
    $clone_net setSigType CLOCK
    if {$delay ne "NULL"} {
        # Named as the balancing names its delay cells, so that a later round finds it as one: release run
        # 1.1b's third round took a copy named ..._delay for a plain driver, and fed a second clkbuf_16 from
        # it, at 0.506 ns at ss.
        set delay_copy [odb::dbInst_create $::block [$delay getMaster] "${clone_name}_delay0"]
        set delay_net [odb::dbNet_create $::block "${clone_name}_delay0_net"]
        $delay_net setSigType CLOCK
        [input_of $delay_copy] connect [[input_of $delay] getNet]
        [output_of $delay_copy] connect $delay_net
        [input_of $clone] connect $delay_net
        place_at $delay_copy $x [expr {$y + 2720}]
        touch [[input_of $delay] getNet]
        touch $delay_net
    } else {
        [input_of $clone] connect $source
    }
    [output_of $clone] connect $clone_net
    foreach sink $half {
        set load [lindex $sink 0]
        $load disconnect
        $load connect $clone_net
    }
    place_at $clone $x $y
    touch $net
    touch $source
    touch $clone_net
    return [format "%s split: %d of %d loads to %s (%s) beside the driver; their centre %.0f um from it" $name \
        [llength $half] [llength $sinks] $clone_name $master [expr {$distance / 1000.0}]]
}

# LATE GATES
# The tree builder balances the clock gates' branches with chains of delay buffers above the gates, on its own
# estimate of each gated branch, and can leave a gated branch late; the early-leaf balance below only delays.
# Each repair round therefore takes, before it balances the early leaves, every gate whose latest register
# comes more than 0.25 ns after the median, and brings that register in:
#   - by hanging the gate from the net one to four tree buffers higher (within 200 um of the gate), the level
#     that brings the register nearest 0.1 ns after the median and not before it, where the gate's enable has
#     the time that the gate's clock then loses and 0.05 ns more, since an enable from far logic cannot take
#     an earlier gate clock;
#   - else, where the gate drives a single tree buffer, by taking that buffer out: the gate, at its largest
#     size, drives the buffer's loads, and its clock stays where it was. Kept where the buffer's own delay does
#     not bring the gate's earliest register more than 0.1 ns before the median.
# A tree buffer left with no load goes. The round's repairs follow.
# The clock arrivals of the register clock pins below a clock net, through the tree's buffers:
proc branch_times {net times} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach n $front {
            foreach load [loads_of $n] {
                set inst [$load getInst]
                if {[is_tree_cell $inst]} {
                    set output [output_of $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                    continue
                }
                set name [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"]
                if {[dict exists $times $name]} {
                    lappend found [dict get $times $name]
                }
            }
        }
        set front $next
    }
    return $found
}
proc pin_arrival {iterm} {
    set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    return [get_property $pin arrival_max_rise]
}
proc hang_late_gates {label} {
    set times [arrivals]
    set median [summary "$label, before" $times]
    set hung 0
    set collapsed 0
    foreach gate [$::block getInsts] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
            continue
        }
        set gclk [$gate findITerm GCLK]
        if {[$gclk getNet] eq "NULL"} {
            continue
        }
        set below [branch_times [$gclk getNet] $times]
        if {![llength $below]} {
            continue
        }
        set latest [tcl::mathfunc::max {*}$below]
        set earliest [tcl::mathfunc::min {*}$below]
        if {$latest <= $median + 0.25} {
            continue
        }
        set gate_name [string map {\\ ""} [$gate getName]]
        set enable_slack [get_property [get_pins $gate_name/GATE] slack_max]
        set clk [$gate findITerm CLK]
        set clk_time [pin_arrival $clk]
        set gate_xy [inst_xy $gate]
        set net [$clk getNet]
        set best ""
        for {set level 1} {$level <= 4} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
                break
            }
            set buffer [$driver getInst]
            set input [input_of $buffer]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            if {[distance [inst_xy $buffer] $gate_xy] > 200000} {
                break
            }
            set saving [expr {$clk_time - [pin_arrival $input]}]
            set new_latest [expr {$latest - $saving}]
            if {$new_latest >= $median && $saving + 0.05 <= $enable_slack} {
                set miss [expr {abs($new_latest - $median - 0.1)}]
                if {$best eq "" || $miss < [lindex $best 0]} {
                    set best [list $miss [$input getNet] $level $new_latest]
                }
            }
            set net [$input getNet]
        }
        if {$best ne ""} {
            lassign $best miss target level new_latest
            set old [$clk getNet]
            $clk disconnect
            $clk connect $target
            set old_name [$old getName]
            remove_unloaded $old
            if {[$::block findNet $old_name] eq "NULL"} {
                note "late gate [$gate getName]: $old_name had no load left; its buffer removed"
            }
            incr hung
            note [format "late gate %s: latest register %.3f ns, enable slack %.3f ns, hung %d level(s) higher from %s: about %.3f ns" \
                [$gate getName] $latest $enable_slack $level [$target getName] $new_latest]
            continue
        }
        # The buffer right below the gate.
        set loads [loads_of [$gclk getNet]]
        set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
        if {$buffer eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]] ||
            [output_of $buffer] eq "NULL" || [[output_of $buffer] getNet] eq "NULL"} {
            note [format "late gate %s: latest register %.3f ns, enable slack %.3f ns: no level within reach and room, and no single buffer below" \
                [$gate getName] $latest $enable_slack]
            continue
        }
        set saving [expr {[pin_arrival [output_of $buffer]] - [pin_arrival [input_of $buffer]]}]
        if {$earliest - $saving < $median - 0.1} {
            note [format "late gate %s: latest register %.3f ns, enable slack %.3f ns: without %s (%.3f ns) its earliest register would come at %.3f ns; left" \
                [$gate getName] $latest $enable_slack [$buffer getName] $saving [expr {$earliest - $saving}]]
            continue
        }
        set buffer_net [[output_of $buffer] getNet]
        set moved_loads [loads_of $buffer_net]
        set buffer_name [$buffer getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        foreach load $moved_loads {
            $load connect [$gclk getNet]
        }
        replace_cell [get_cells $gate_name] sky130_fd_sc_hd__sdlclkp_4
        incr collapsed
        note [format "late gate %s: latest register %.3f ns, enable slack %.3f ns: %s (%.3f ns) taken out below it, %d loads on the gate, now sdlclkp_4: about %.3f ns" \
            [$gate getName] $latest $enable_slack $buffer_name $saving [llength $moved_loads] [expr {$latest - $saving}]]
    }
    note "$label: clock gates hung higher: $hung; buffers taken out below late gates: $collapsed"
    return [expr {$hung + $collapsed}]
}
