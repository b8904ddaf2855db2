# Skew mend, the ECO stage between the third repair round and the two mends by sizing, on the extraction of
# round 3's routing. The repair rounds balance early clock leaves against the median and hang late gates
# higher where the enable has room (flow/eco_balance.tcl), but the last round's clock-net splits make new early
# leaves that no round balances: in a trial on release run 1.2b's round 1 they left core_clk skew at 1.013 ns.
# In release run 1.2's trial, the registers behind the copies of the heap's count gates (u_cell_1, u_cell_2)
# came last, at the end of a chain of eight delay buffers that the tree builder had put in, 0.94 ns after the
# earliest register at ss against the 0.7 ns limit on core_clk skew; run on that trial's final database, this
# step brought skew to 0.729 ns once routed, and setup to -0.03 ns at the enables of three gates it had hung
# higher (runs/eco_trials_1_2.rst), which is why the mends by sizing follow it. It hangs each late gate one or
# more buffers higher in its chain where the design's slack allows, then balances the early leaves again and
# aligns the read captures, as each repair round does. It adds delay cells, removes a buffer left with no load,
# and moves no old cell.
source flow/corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 -add_delay [get_ports scan_en]
source flow/rc_corners.tcl
set out $::env(OUT)
set block [ord::get_db_block]

read_spef -corner slow $out/routed_slow.spef
read_spef -corner fast $out/routed_fast.spef
read_spef -corner typical $out/routed_typical.spef
# Nets that the step resizes or makes are estimated from their placement, every other net keeps its extraction
# (as in the repair rounds, flow/eco.tcl): with no source of estimates set, the resizer times them with no wires.
est::set_parasitics_src placement
# The worst slack of the design, met or not.
proc worst_slack_of {kind} {
    set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack -slack_max 1e30] 0]
    if {$path eq ""} {
        error "skew: no timed $kind path"
    }
    return [get_property $path slack]
}
set setup_before [worst_slack_of max]
set hold_before [worst_slack_of min]
puts [format "skew: worst setup %.3f ns, hold %.3f ns before" $setup_before $hold_before]

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/eco_nets.tcl
source flow/eco_repair.tcl
set report [open $out/balance.txt w]
set balance_estimate 0
source flow/eco_balance.tcl
source flow/eco_data.tcl

# NESTED EARLY LEAVES
# The early-leaf balance (flow/eco_balance.tcl) takes every clock buffer that drives registers as a leaf, and
# tries each delay size in all early leaves at once. Where a leaf hangs below another early leaf, both get a
# cell and each is sized as if the other had the same size: in a trial of this step on release run 1.3b's
# routed database, the SRAM bank clock's clkbuf_1_0_0 took a clkdlybuf4s50_1 and clkbuf_leaf_9 below it a
# clkbuf_2, and the level-2 bank's port and capture registers came out 0.37 ns after the latest register before
# the step. Here a leaf below another early leaf waits for the next pass, and is taken then only if it is still
# early with the delay above it in place; the balance runs up to three passes.
# The clock buffers, delay cells and clock gates above a cell, up to the root.
proc tree_ancestors {inst} {
    set names {}
    set input [input_of $inst]
    while {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set above [$driver getInst]
        set master [[$above getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
            set input [$above findITerm CLK]
        } elseif {[is_tree_cell $above] || [string match sky130_fd_sc_hd__clkdlybuf* $master]} {
            set input [input_of $above]
        } else {
            break
        }
        lappend names [$above getName]
    }
    return $names
}
set ::deferred_leaves {}
# The early families ({family members earliest}) with no member below a member of another early family.
proc defer_nested {early} {
    set members {}
    foreach entry $early {
        foreach member [lindex $entry 1] {
            dict set members [[lindex $member 0] getName] [lindex $entry 0]
        }
    }
    set kept {}
    foreach entry $early {
        set below ""
        foreach member [lindex $entry 1] {
            foreach name [tree_ancestors [lindex $member 0]] {
                if {[dict exists $members $name] && [dict get $members $name] ne [lindex $entry 0]} {
                    set below $name
                }
            }
        }
        if {$below eq ""} {
            lappend kept $entry
        } else {
            lappend ::deferred_leaves [lrange $entry 0 1]
            note [format "early leaf %s: below the early leaf %s; left for the next pass" [lindex $entry 0] $below]
        }
    }
    return $kept
}
# The latest register or SRAM clock pin below a clock net, through clock buffers, delay cells and clock gates.
# A buffer that drives registers can also drive buffers further down: in the same trial, the bank clock's
# clkbuf_1_0_0 drove an SRAM clock pin at 3.903 ns and the branch of the level-2 bank 0, and the delay cell
# chosen by its own loads alone put that bank's port and capture registers at 5.99 ns, 0.24 ns after the latest
# before the step. A delay size is therefore judged by the latest register of the whole subtree.
proc subtree_latest {net times} {
    set latest ""
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach n $front {
            foreach load [loads_of $n] {
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                set output ""
                if {[string match sky130_fd_sc_hd__sdlclkp_* $master] && [[$load getMTerm] getName] eq "CLK"} {
                    set output [$inst findITerm GCLK]
                } elseif {[is_tree_cell $inst] || [string match sky130_fd_sc_hd__clkdlybuf* $master]} {
                    set output [output_of $inst]
                }
                if {$output ne ""} {
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                    continue
                }
                set name [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"]
                if {[dict exists $times $name]} {
                    set time [dict get $times $name]
                    if {$latest eq "" || $time > $latest} {
                        set latest $time
                    }
                }
            }
        }
        set front $next
    }
    return $latest
}
# Delay cells of one family taken out again: each cell's loads go back to the net that feeds it.
proc remove_delay_cells {names} {
    foreach name $names {
        set cell [$::block findInst $name]
        set source [[input_of $cell] getNet]
        set net [[output_of $cell] getNet]
        foreach load [loads_of $net] {
            $load disconnect
            $load connect $source
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        touch $source
    }
}
# The deferred families that are still early on the current arrivals.
proc recheck_deferred {early_limit} {
    set times [arrivals]
    set early {}
    foreach entry $::deferred_leaves {
        lassign $entry family members
        set earliest [tcl::mathfunc::min {*}[lmap member $members {leaf_earliest [[output_of [lindex $member 0]] getNet] $times}]]
        if {$earliest < $early_limit} {
            lappend early [list $family $members $earliest]
        }
    }
    set ::deferred_leaves {}
    return $early
}
set body [info body balance_early]
# The pass loop's head, written with escapes, since its open brace has no partner here.
set old_loop "    for \{set stage 0\} \{\$stage < 2 && \[llength \$early\]\} \{incr stage\} \{\n"
set new_loop [join [list \
    "    set early \[defer_nested \$early\]" \
    "    for \{set stage 0\} \{\$stage < 3 && (\[llength \$early\] || \[llength \$::deferred_leaves\])\} \{incr stage\} \{" \
    "        if \{\$stage > 0\} \{" \
    "            set early \[defer_nested \[concat \$early \[recheck_deferred \$early_limit\]\]\]" \
    "        \}" \
    "        if \{!\[llength \$early\]\} \{" \
    "            break" \
    "        \}" \
    ""] \n]
if {[string first $old_loop $body] < 0} {
    error "skew: the early-leaf balance of flow/eco_balance.tcl has no pass loop to change"
}
set old_latest {[lmap net $nets {leaf_latest $net $times}]}
set new_latest {[lmap net $nets {subtree_latest $net $times}]}
if {[string first $old_latest $body] < 0} {
    error "skew: the early-leaf balance of flow/eco_balance.tcl has no latest-register figure to change"
}
# Where no delay size keeps the subtree's latest register within the limit, the family gets no cell: the
# balance itself takes the size that leaves the latest register earliest, which in the same trial put the
# level-2 bank 0 branch 0.17 ns after the latest in a second and third pass.
set old_fallback [join [list \
    "            if \{\$best eq \"\"\} \{" \
    "                set best \$fallback" \
    "            \}" \
    ""] \n]
set new_fallback [join [list \
    "            if \{\$best eq \"\"\} \{" \
    "                remove_delay_cells \$names" \
    "                incr delays -\[llength \$names\]" \
    "                note \[format \"early leaf %s (%d): %.3f ns; no delay size keeps its subtree within %.3f ns: no cell\" \$family \[llength \$members\] \$earliest \$latest_limit\]" \
    "                continue" \
    "            \}" \
    ""] \n]
if {[string first $old_fallback $body] < 0} {
    error "skew: the early-leaf balance of flow/eco_balance.tcl has no fallback size to change"
}
proc balance_early {label} [string map [list $old_loop $new_loop $old_latest $new_latest $old_fallback $new_fallback] $body]

remove_fillers
set before [net_shapes]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The latest register clock pin below a clock net, through the tree's buffers.
proc branch_latest {net times} {
    set latest ""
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
                    set time [dict get $times $name]
                    if {$latest eq "" || $time > $latest} {
                        set latest $time
                    }
                }
            }
        }
        set front $next
    }
    return $latest
}

# LATE GATES
# A clock gate whose latest register is more than 0.3 ns after the median is hung from the net above one of
# the clock buffers that lead to it (up to four, within 200 um of the gate), the one that brings that register
# nearest 0.15 ns after the median and not before it. A move that makes the worst setup or hold slack of the
# design, the setup slack of the gate's enable or that at the data pins of the registers below it negative, or
# worse than before where it already was, is taken back.
set times [arrivals]
set median [summary "skew mend, before" $times]
set moved_gates 0
foreach gate [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
        continue
    }
    set gclk [$gate findITerm GCLK]
    if {[$gclk getNet] eq "NULL"} {
        continue
    }
    set gclk_net [$gclk getNet]
    set latest [branch_latest $gclk_net $times]
    if {$latest eq "" || $latest <= $median + 0.3} {
        continue
    }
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
        if {$new_latest >= $median} {
            set miss [expr {abs($new_latest - $median - 0.15)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss [$input getNet] $level $new_latest]
            }
        }
        set net [$input getNet]
    }
    if {$best eq ""} {
        note [format "late gate %s: latest register %.3f ns, no buffer above it within reach" [$gate getName] $latest]
        continue
    }
    lassign $best miss target level new_latest
    set enable_pin [get_pins [sta_name "[$gate getName]/GATE"]]
    set enable_before [get_property $enable_pin slack_max]
    set data_before [below_data_slack $gclk_net]
    set old [$clk getNet]
    $clk disconnect
    $clk connect $target
    set setup [worst_slack_of max]
    set hold [worst_slack_of min]
    set enable [get_property $enable_pin slack_max]
    set data [below_data_slack $gclk_net]
    # The design's worst slack alone lets a move through that breaks the gate's own enable, or the paths into
    # the registers below it, which the move clocks earlier, while a worse path stands elsewhere: in a trial on
    # the routed database of release run 1.3b, before its repair rounds, every move passed at the design's
    # -1.175 ns. The enable and the registers' data must therefore stay met, or no worse than before.
    if {($setup < 0 && $setup < $setup_before) || ($hold < 0 && $hold < $hold_before) ||
        ($enable < 0 && $enable < $enable_before) || ($data < 0 && $data < $data_before)} {
        $clk disconnect
        $clk connect $old
        note [format "late gate %s: latest register %.3f ns; hung %d level(s) higher it would read %.3f ns, but setup %.3f ns, hold %.3f ns, enable %.3f ns and data below %.3f ns: taken back" \
            [$gate getName] $latest $level $new_latest $setup $hold $enable $data]
        continue
    }
    # A buffer left with no load goes, with what then drives nothing behind it: routing stops on a driver pin
    # that no guide reaches (DRT-0222, in the first trial of this step on clkbuf_leaf_8_core_clk).
    set old_name [$old getName]
    remove_unloaded $old
    if {[$block findNet $old_name] eq "NULL"} {
        note "late gate [$gate getName]: $old_name had no load left; its buffer removed"
    }
    incr moved_gates
    note [format "late gate %s: latest register %.3f ns, hung %d level(s) higher from %s: %.3f ns (setup %.3f, hold %.3f ns)" \
        [$gate getName] $latest $level [$target getName] $new_latest $setup $hold]
}
note "skew mend: clock gates hung higher: $moved_gates"

# EARLY LEAVES AND READ CAPTURES
balance_early "skew mend"

# WINDOW
# The early-leaf balance works against the median, but core_clk skew is the spread from the earliest register
# to the latest. A leaf whose earliest register is more than 0.62 ns before the latest register of the design
# (with the SDC's derates, about 0.59 ns without them) gets one delay cell in front of it, the size that
# brings that register nearest 0.59 ns before the latest. The delay is bounded by the setup slack of the
# paths that its registers launch, less 0.05 ns, since they launch later by it; a leaf whose registers
# launch with less than 0.1 ns, that drives anything but registers, or whose subtree would pass the latest
# register gets none. The hold misses that the later clocks make are repaired after it.
set ::window_other {}
proc launch_slack {net} {
    set worst inf
    foreach load [loads_of $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        # The tree builder's dummy loads drive nothing.
        if {[is_tree_cell $inst] && [is_dummy $inst]} {
            dict incr ::window_other $master
            continue
        }
        if {[[$inst getMaster] isBlock] || [string match sky130_fd_sc_hd__sdlclkp_* $master] ||
            [is_tree_cell $inst] || [string match sky130_fd_sc_hd__clkdlybuf* $master]} {
            return ""
        }
        if {[[$load getMTerm] getName] ne "CLK" || [$inst findITerm Q] eq "NULL"} {
            dict incr ::window_other $master
            continue
        }
        set slack [get_property [get_pins [sta_name "[$inst getName]/Q"]] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc balance_window {label width} {
    set delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
        sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
    set times [arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set bottom [expr {$latest - $width}]
    set target [expr {$latest - $width + 0.03}]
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
    set chosen {}
    dict for {family members} $families {
        set earliest [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
        if {$earliest >= $bottom} {
            continue
        }
        set slack inf
        foreach member $members {
            set member_slack [launch_slack [[output_of [lindex $member 0]] getNet]]
            if {$member_slack eq ""} {
                set slack ""
                break
            }
            set slack [expr {min($slack, $member_slack)}]
        }
        if {$slack eq ""} {
            note [format "window: leaf %s (%d) at %.3f ns drives more than registers; left" $family [llength $members] $earliest]
            continue
        }
        if {$target - $earliest < 0.05} {
            continue
        }
        set allowed [expr {min($target - $earliest, $slack - 0.05)}]
        if {$allowed < 0.05} {
            note [format "window: leaf %s (%d) at %.3f ns: its registers launch with %.3f ns; left" $family [llength $members] $earliest $slack]
            continue
        }
        set names {}
        foreach member $members {
            set leaf [lindex $member 0]
            lappend names [insert_delay $leaf "[$leaf getName]_window" [lindex $delay_cells 0]]
        }
        lappend chosen [list $family $members $earliest $allowed $names]
    }
    # Every size in all the new cells at once, one timing update a size.
    set trials {}
    foreach master $delay_cells {
        foreach entry $chosen {
            foreach name [lindex $entry 4] {
                replace_cell [get_cells $name] $master
            }
        }
        set times [arrivals]
        foreach entry $chosen {
            lassign $entry family members
            set nets [lmap member $members {[output_of [lindex $member 0]] getNet}]
            dict set trials $family $master [list \
                [tcl::mathfunc::min {*}[lmap net $nets {leaf_earliest $net $times}]] \
                [tcl::mathfunc::max {*}[lmap net $nets {subtree_latest $net $times}]]]
        }
    }
    set added 0
    foreach entry $chosen {
        lassign $entry family members earliest allowed names
        set best ""
        dict for {master figures} [dict get $trials $family] {
            lassign $figures time subtree
            if {$time - $earliest > $allowed + 0.03 || $subtree > $latest} {
                continue
            }
            if {$best eq "" || $time > [lindex $best 1]} {
                set best [list $master $time]
            }
        }
        if {$best eq ""} {
            remove_delay_cells $names
            note [format "window: leaf %s (%d) at %.3f ns: no delay size within %.3f ns and the latest register; no cell" \
                $family [llength $members] $earliest $allowed]
            continue
        }
        lassign $best master time
        foreach name $names {
            replace_cell [get_cells $name] $master
        }
        incr added [llength $names]
        note [format "window: leaf %s (%d) at %.3f ns, with %s %.3f ns (bottom %.3f, allowed %.3f ns)" \
            $family [llength $members] $earliest $master $time $bottom $allowed]
    }
    note "$label: delay cells added below the window: $added; other loads on the leaves: $::window_other"
    return $added
}
balance_window "skew window" 0.62
repair_timing -hold -hold_margin 0.1
set times [arrivals]
summary "skew mend, after" $times
close $report

set setup [worst_slack_of max]
set hold [worst_slack_of min]
puts [format "skew: worst setup %.3f ns, hold %.3f ns after" $setup $hold]

# PLACE AND UNROUTE
place_new_cells $masters
check_placement -verbose
set changed [unroute_changed $before]
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco: skew mend moved $moved_gates gates, added $added cells, $changed nets changed"
write_db $out/placed.odb
