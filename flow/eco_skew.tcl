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
# design or the setup slack of the gate's enable negative, or worse than before where it already was, is taken
# back.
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
    set latest [branch_latest [$gclk getNet] $times]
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
    set old [$clk getNet]
    $clk disconnect
    $clk connect $target
    set setup [worst_slack_of max]
    set hold [worst_slack_of min]
    set enable [get_property $enable_pin slack_max]
    # The design's worst slack alone lets a move through that breaks the gate's own enable while a worse path
    # stands elsewhere: in a trial on the routed database of release run 1.3b, before its repair rounds, every
    # move passed at the design's -1.175 ns. The enable must therefore stay met, or no worse than before.
    if {($setup < 0 && $setup < $setup_before) || ($hold < 0 && $hold < $hold_before) ||
        ($enable < 0 && $enable < $enable_before)} {
        $clk disconnect
        $clk connect $old
        note [format "late gate %s: latest register %.3f ns; hung %d level(s) higher it would read %.3f ns, but setup %.3f ns, hold %.3f ns and enable %.3f ns: taken back" \
            [$gate getName] $latest $level $new_latest $setup $hold $enable]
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
