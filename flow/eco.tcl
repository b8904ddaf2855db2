source flow/corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
# scan_en gets a hold bound from the mean register of each clock, so that its paths at a capture step get hold
# repair, although each mode's SDC holds it constant.
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 -add_delay [get_ports scan_en]
source flow/rc_corners.tcl
set out $::env(OUT)
set block [ord::get_db_block]

# ROUTED PARASITICS
# The first routed run missed setup by 1.61 ns on the cache write broadcast, whose routed wires came out far
# heavier than the estimate. Repair here works on the extracted parasitics of every corner.
read_spef -corner slow $::env(OUT)/routed_slow.spef
read_spef -corner fast $::env(OUT)/routed_fast.spef
read_spef -corner typical $::env(OUT)/routed_typical.spef
# The resizer estimates each net that it makes or changes from its placement, while every other net keeps its
# extraction: with no source of estimates set, it timed those nets with no wires at all (EST-0027), and in
# release run 1.3b round 1's buffers on the heap's broadcast drove 0.22 pF once routed, 0.6 ns each. A full
# placement estimate before the extraction is no way there: the round's own edits to the clock tree then leave
# the estimator's record of changed nets behind, and repair_design stops on it (EST-0104).
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source flow/eco_nets.tcl
source flow/eco_repair.tcl
set report [open $out/balance.txt w]
set balance_estimate 0
source flow/eco_balance.tcl

# LATE GATES AND THEIR REGISTERS
# Both ways in which a round brings a late gate in (flow/eco_balance.tcl) clock the registers below it earlier by
# the saving, which every path into those registers loses; the rule weighs only the gate's enable. In release
# run 1.3b, round 1's extraction read the heap's broadcast into the cache and count registers at -1.0 ns, and
# the rule took the first buffer out below 13 gates (0.35 to 0.62 ns each), five of them cache gates whose
# registers' data read -0.40 to -0.67 ns. Here
# a gate is brought in only where the worst setup slack at the data pins of the registers below it also has
# the saving and 0.05 ns more.
source flow/eco_data.tcl
set body [info body hang_late_gates]
# The lines to change, written with escapes, since their braces have no partners here.
set edits [list \
    [join [list \
        "        set enable_slack \[get_property \[get_pins \$gate_name/GATE\] slack_max\]" \
        "" \
    ] \n] \
    [join [list \
        "        set enable_slack \[get_property \[get_pins \$gate_name/GATE\] slack_max\]" \
        "        set data_slack \[below_data_slack \[\$gclk getNet\]\]" \
        "" \
    ] \n] \
    [join [list \
        "            if \{\$new_latest >= \$median && \$saving + 0.05 <= \$enable_slack\} \{" \
        "" \
    ] \n] \
    [join [list \
        "            if \{\$new_latest >= \$median && \$saving + 0.05 <= \$enable_slack && \$saving + 0.05 <= \$data_slack\} \{" \
        "" \
    ] \n] \
    [join [list \
        "        set buffer_net \[\[output_of \$buffer\] getNet\]" \
        "" \
    ] \n] \
    [join [list \
        "        if \{\$saving + 0.05 > \$data_slack\} \{" \
        "            note \[format \"late gate %s: latest register %.3f ns, enable slack %.3f ns: without %s (%.3f ns) its registers' data would read %.3f ns; left\" \\" \
        "                \[\$gate getName\] \$latest \$enable_slack \[\$buffer getName\] \$saving \[expr \{\$data_slack - \$saving\}\]\]" \
        "            continue" \
        "        \}" \
        "        set buffer_net \[\[output_of \$buffer\] getNet\]" \
        "" \
    ] \n] \
]
# Nor is the buffer right below a late gate taken out any more: in the continued release run 1.3b, round 1
# took clkbuf_0_u_heap.insert_clk out below the insert gate, whose sdlclkp_4 then drove its eight branch
# buffers over 330 um, 0.17 pF with a 0.79 ns slew at ss once routed, and launched the insert registers 0.4 ns
# later than the estimate had put them: round 2 began at -2.10 ns on extraction.
lappend edits \
    [join [list \
        "        # The buffer right below the gate." \
        "" \
    ] \n] \
    [join [list \
        "        note \[format \"late gate %s: latest register %.3f ns, enable slack %.3f ns: no level within reach and room; left\" \\" \
        "            \[\$gate getName\] \$latest \$enable_slack\]" \
        "        continue" \
        "        # The buffer right below the gate." \
        "" \
    ] \n]
foreach {old new} $edits {
    if {[string first $old $body] < 0} {
        error "eco: the late-gate rule of flow/eco_balance.tcl has no line '[string trim $old]' to change"
    }
}
proc hang_late_gates {label} [string map $edits $body]
# Clock nets over the slew bars on the extracted parasitics, split at the end of the round.
set slow_clocks [slow_clock_nets 0.45 0.140]
foreach entry $slow_clocks {
    note [format "slow clock net %s: %.3f ns at ss on its loads, %.3f ns at tt on its clock pins" {*}$entry]
}

# REPAIR
set_routing_layers -signal met1-met4 -clock met3-met4
remove_fillers
set before [net_shapes]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Late clock gates and early clock leaves first, on the extracted parasitics (flow/eco_balance.tcl), so that the
# repairs see the clock arrivals that will be routed.
hang_late_gates "late clock gates on extracted parasitics"
balance_early "clock balance on extracted parasitics"
# Then the gates of the registers that launch setup misses, while the paths into those registers and into
# the gates' enables have the time (flow/eco_data.tcl), down to 0.2 ns before the median register, so that
# the next round's early-leaf balance, which starts 0.25 ns before it, leaves them. On release run 1.3b's
# clock-step database and round 1's extraction, three such moves (the extract gate two levels, the insert
# gate one) took setup from -1.17 to -0.70 ns and TNS from -1,511 to -355 ns before any repair.
set launch_times [lsort -real [dict values [arrivals]]]
set launch_median [lindex $launch_times [expr {[llength $launch_times] / 2}]]
pull_launch_gates "launch gates on extracted parasitics" [expr {$launch_median - 0.2}] 0.1 40
# The clock nets that these edits changed lost their extraction; each gets its placement estimate.
set estimated 0
foreach name [dict keys $::touched] {
    set net [sta::find_net [sta_name $name]]
    if {$net ne "NULL" && $net ne ""} {
        est::estimate_parasitic_net $net
        incr estimated
    }
}
note "clock nets estimated from placement after the clock edits: $estimated"
# The margins reach the two SRAM outputs that the first ECO stage left 1.2 fF over their 27.56 fF limit, whose
# wires the extraction had read just under it before they were routed again.
repair_design -slew_margin 10 -cap_margin 10
# What the resizer leaves on the extracted parasitics (flow/eco_repair.tcl): far loads of detoured nets,
# buffers far from SRAM outputs, and clock-gate enables that run past their gate.
far_load_buffers 0.45 $out/slew_after_repair.rpt
set moved [macro_output_loads]
enable_copies 0.05
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
# The repair times every net that it changes on its placement estimate, a resized cell's nets included, and a
# detour in routing then makes that optimistic: on round 2's placed database of release run 1.3c, setup read
# -0.34 ns on the placement estimate, -0.75 ns with round 2's extraction read again, and -1.17 ns on the next
# extraction. The extraction is therefore read again, which gives each net whose pins stayed its routed wires
# (a net that a buffer split keeps the whole routed tree on its driver), and the repair runs once more on it.
foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(OUT)/routed_$corner.spef
}
est::set_parasitics_src placement
note [format "setup %.3f ns after the first repair, on the extraction read again" [expr {[sta::worst_slack_cmd max] * 1e9}]]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
# The resizer times the nets that it makes with no wires (EST-0027): closure run 2's second round put
# clkbuf_1 cells on wires of 300 um and more, at 1.24 ns at ss once routed. Its repair runs once more on the
# placement estimate of every net, which read those nets as the extraction did.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
# The slow clock nets found on extraction, split after the repairs, so that the repairs and the balancing
# above worked on extracted clock arrivals; the halves are routed with the round.
foreach entry $slow_clocks {
    note [split_clock_net [lindex $entry 0]]
}
note "slow clock nets: [llength $slow_clocks]"
close $report
# Only new, resized and moved cells move; the rest stay locked, so that their nets keep their wires.
set locked $masters
foreach name $moved {
    dict unset locked $name
}
place_new_cells $locked
check_placement -verbose

set changed [unroute_changed $before]
puts "eco: $changed nets changed"
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized, [llength $moved] moved, [expr {[dict size $masters] + $added - [llength [$block getInsts]]}] removed"
# On the placement estimate from here.
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators > $out/electrical_repaired.rpt

# ROUTE AND FILL
# In a session of its own (flow/eco_routing.tcl).
write_db $out/placed.odb
