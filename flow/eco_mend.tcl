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
read_spef -corner slow $out/routed_slow.spef
read_spef -corner fast $out/routed_fast.spef
read_spef -corner typical $out/routed_typical.spef
# Nets that the step resizes or makes are estimated from their placement, every other net keeps its extraction
# (as in the repair rounds, flow/eco.tcl): with no source of estimates set, the resizer times them with no wires.
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/eco_nets.tcl
source flow/eco_repair.tcl
set report [open $out/balance.txt w]
set balance_estimate 0
source flow/eco_balance.tcl

# MEND BY SIZING
# The last repair round times its own edits on the placement estimate, which gives a net that it makes no
# wire: release run 1.1b's third round left 5 pins over the slew limit and lost 0.29 ns of setup once routed.
# This step reads that round's routed result and changes cell sizes, so that no cell moves more than
# legalization needs; it adds a cell only beside a driver that no size brings within the slew bar (below).
remove_fillers
set before [net_shapes]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The next larger cell of the same function, or "" when there is none.
proc larger_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $name -> family size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach cell [get_lib_cells */${family}_*] {
        set other [get_name $cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $other -> other_size] && $other_size > $size
            && ($best eq "" || $other_size < $best_size)} {
            set best $other
            set best_size $other_size
        }
    }
    return $best
}

# The instance that drives the net of a timer pin or port, or NULL.
proc net_driver {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set inst [$::block findInst [db_name [get_full_name [get_cells -of_objects $pin]]]]
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    } else {
        set term [$::block findBTerm $name]
        if {$term eq "NULL"} {
            error "mend: no pin or port $name"
        }
        set net [$term getNet]
    }
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# SLEW
# Each pin over the bar gets its net's driver one size larger, for up to three passes.
set sized 0
set largest {}
for {set pass 0} {$pass < 3} {incr pass} {
    set drivers {}
    foreach entry [slew_violators $out/mend_slew_$pass.rpt] {
        set inst [net_driver [lindex $entry 0]]
        if {$inst ne "NULL"} {
            dict set drivers [$inst getName] $inst
        }
    }
    if {![dict size $drivers]} {
        break
    }
    dict for {name inst} $drivers {
        set larger [larger_master $inst]
        if {$larger eq ""} {
            puts "mend: $name ([[$inst getMaster] getName]) has no larger size"
            dict set largest $name $inst
            continue
        }
        puts "mend: $name [[$inst getMaster] getName] -> $larger for slew"
        replace_cell [sta_name $name] $larger
        incr sized
    }
}
puts "mend: $sized drivers sized up for slew"

# A signal driver that is already at its largest size and still over the bar drives a buf_8 beside it, which
# takes all its loads: in a trial from release run 1.2's round 1, round 3's routing left an o21ai_4 and an
# a311oi_4 at 0.53 to 0.54 ns on their long wires, and a clkbuf_16 in the clock tree at 0.51 ns, which no size
# reaches. The new nets have no extracted wires until they are routed, so the buffer goes in only where the
# driver's pin has the buffer's delay of slack to spare (0.2 ns at ss), and otherwise the pin is reported. A
# clock driver gets a copy beside it instead (below). These are the only cells that the mend adds.
set buffered 0
foreach entry [slew_violators $out/mend_slew_last.rpt] {
    set inst [net_driver [lindex $entry 0]]
    if {$inst eq "NULL" || ![dict exists $largest [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    dict unset largest $name
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        continue
    }
    # A clock driver's net is split as the repair rounds split theirs: a copy of the driver beside it takes
    # half of the loads (flow/eco_balance.tcl), so that the arrivals move little.
    if {[[$output getNet] getSigType] eq "CLOCK"} {
        set before_count [llength [$block getInsts]]
        puts "mend: [split_clock_net [[$output getNet] getName]]"
        incr buffered [expr {[llength [$block getInsts]] - $before_count}]
        continue
    }
    if {[[$output getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$output getNet]
    set driver_pin [get_pins [sta_name "$name/[[$output getMTerm] getName]"]]
    set slack [get_property $driver_pin slack_max]
    if {$slack eq "" || $slack < 0.2} {
        puts [format "mend: %s at its largest size, %s ns of slack: no buffer" $name $slack]
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [sta_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    lassign [inst_xy $inst] x y
    set base [unique_name "mend_slew_"]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [sta_name [$net getName]]] -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $base -net_name "${base}_net"
    incr buffered
    puts [format "mend: %s at its largest size, %.3f ns of slack: its %d loads behind a buf_8 beside it" \
        $name $slack [llength $loads]]
}
puts "mend: $buffered buffers added beside drivers at their largest size"
close $report

# LONG WIRES
# Sizing cannot shorten a wire. A net on a failing setup path whose wire takes more than 0.3 ns from its driver
# to the path's load on the extraction, over more than 100 um, gets a buf_8 half way between the two, driving
# that load alone. In release run 1.3c the input net of rebuffer46396, 457 um between its pins in the logic band
# between the SRAM rows, came out at 0.33 to 0.35 pF in two rounds and took 1.17 to 1.20 ns, and each round's
# repair, which timed it on its placement estimate, left it.
set wires {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0] {
    set previous ""
    set previous_time ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && ![get_property $previous is_port] &&
            [get_property $pin direction] eq "input" && [get_property $previous direction] eq "output" &&
            $time - $previous_time > 0.3} {
            dict set wires [get_full_name $pin] [list [get_full_name $previous] [expr {$time - $previous_time}]]
        }
        set previous $pin
        set previous_time $time
    }
}
set repeaters 0
dict for {load_name figures} $wires {
    lassign $figures driver_name delay
    set load_inst [$block findInst [db_name [regsub {/[^/]+$} $load_name ""]]]
    set driver_inst [$block findInst [db_name [regsub {/[^/]+$} $driver_name ""]]]
    if {$load_inst eq "NULL" || $driver_inst eq "NULL" || [[$driver_inst getMaster] isBlock]} {
        continue
    }
    set load [get_pins $load_name]
    set net [get_nets -of_objects $load]
    set dnet [$block findNet [db_name [get_full_name $net]]]
    if {$dnet eq "NULL" || [$dnet getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [inst_xy $driver_inst] dx dy
    lassign [inst_xy $load_inst] lx ly
    set length [expr {(abs($dx - $lx) + abs($dy - $ly)) / 1000.0}]
    if {$length < 100} {
        puts [format "mend: wire from %s to %s takes %.3f ns over %.0f um: no repeater" $driver_name $load_name $delay $length]
        continue
    }
    set base [unique_name "mend_wire_"]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -load_pins [list $load] \
        -location [list [expr {($dx + $lx) / 2000.0}] [expr {($dy + $ly) / 2000.0}]] -buffer_name $base -net_name "${base}_net"
    incr buffered
    incr repeaters
    puts [format "mend: wire from %s to %s takes %.3f ns over %.0f um: %s half way" $driver_name $load_name $delay $length $base]
}
puts "mend: $repeaters repeaters added on long wires"

# SETUP
# A sizing pass times the nets of the cells that it resizes on their placement estimate, which a detour in
# routing makes optimistic: on round 2's placed database of release run 1.3c, setup read -0.34 ns on the
# placement estimate, -0.75 ns with round 2's extraction read again, and -1.17 ns on the next extraction. Since
# sizing keeps every net's pins, the extraction read again after a pass gives each resized net back its routed
# wires, and a second pass works on that.
foreach pass {1 2} {
    repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -repair_tns 100
    foreach corner {slow fast typical} {
        read_spef -corner $corner $out/routed_$corner.spef
    }
    est::set_parasitics_src placement
    puts [format "mend: setup %.3f ns after sizing pass %d, on the extraction read again" \
        [expr {[sta::worst_slack_cmd max] * 1e9}] $pass]
}
report_worst_slack -max
report_worst_slack -min
report_tns -max

# PLACE AND UNROUTE
set resized 0
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
if {[llength [$block getInsts]] != [dict size $masters] + $buffered} {
    error "mend: the cell count changed from [dict size $masters] to [llength [$block getInsts]], with $buffered buffers added"
}
place_new_cells $masters
check_placement -verbose
set changed [unroute_changed $before]
puts "eco: mend resized $resized cells, added $buffered, $changed nets changed"
report_check_types -max_slew -max_capacitance -violators > $out/electrical_mended.rpt
write_db $out/placed.odb
