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
report_worst_slack -max
report_worst_slack -min
report_tns -max

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/eco_nets.tcl
source flow/eco_repair.tcl

# MEND BY SIZING
# The last repair round times its own edits on the placement estimate, which gives a net that it makes no
# wire: release run 1.1b's third round left 5 pins over the slew limit and lost 0.29 ns of setup once routed.
# This step reads that round's routed result and changes cell sizes only, so that no net is added and no
# cell moves more than legalization needs.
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
            continue
        }
        puts "mend: $name [[$inst getMaster] getName] -> $larger for slew"
        replace_cell [sta_name $name] $larger
        incr sized
    }
}
puts "mend: $sized drivers sized up for slew"

# SETUP
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -repair_tns 100
report_worst_slack -max
report_worst_slack -min
report_tns -max

# PLACE AND UNROUTE
set resized 0
foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "mend: the cell count changed from [dict size $masters] to [llength [$block getInsts]]"
}
place_new_cells $masters
check_placement -verbose
set changed [unroute_changed $before]
puts "eco: mend resized $resized cells, $changed nets changed"
report_check_types -max_slew -max_capacitance -violators > $out/electrical_mended.rpt
write_db $out/placed.odb
