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

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ROUTING LAYERS
# Signals and clocks stay on met1 to met4; met5 carries only the supply straps.
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back on each layer for the detailed router, most on met1 under the rails.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# LEGALIZATION
# The placement stage fixes the SRAM capture registers (FIRM). A repair that resizes one of them frees it for
# the legalizer, which then fixes it again: with the read-data loads in the row in front of the pins, the
# capture rows stand closer, and a level 2 capture register upsized in its row stopped the legalizer on the
# overlap (DPL-0033).
set block [ord::get_db_block]
set fixed_masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        dict set fixed_masters [$inst getName] [[$inst getMaster] getName]
    }
}
proc legalize {} {
    set freed {}
    dict for {name master} $::fixed_masters {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
            $inst setPlacementStatus PLACED
            lappend freed $inst
        }
    }
    detailed_placement
    foreach inst $freed {
        $inst setPlacementStatus FIRM
        dict set ::fixed_masters [$inst getName] [[$inst getMaster] getName]
    }
    puts "legalize: [llength $freed] resized fixed cells legalized with the rest"
}

# GLOBAL ROUTE
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Each repair moves or adds cells, and the moved cells' nets are routed again incrementally. The repairs run
# outside incremental mode: inside it, repair_timing stopped with GRT-0229 (edge usage 65535). Long nets are
# buffered as at placement.
repair_design -max_wire_length 500
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion

# Timing is repaired on the placement estimate, which matches extraction within 3% in the sum over the
# recorded routed design. The global-route estimate prices each net by its guides, which run about 1.3 times
# the routed length: in the run of e90dcec it read -1.82 ns over 3,150 endpoints here, where the clock-tree
# stage had ended at -0.19 ns over one. Nets that detour in routing are left to the ECO stage's repair on
# extraction.
# The repaired design is then legalized and routed again whole: an incremental route over the timing
# repair's moves crashed in detailed placement (signal 11 in GlobalRouter::addDirtyNet).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
legalize
global_route -congestion_report_file $out/congestion.rpt -allow_congestion

# REPORTS
# Both estimates, the placement one first.
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast typical} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
source flow/macro_caps.tcl
report_macro_output_caps "global route estimate" {slow typical fast}

# ANTENNAS
# The margin keeps nets clear of the limit once the detailed router has moved their wires.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

write_guides $out/rubythroat.guide
write_db $out/rubythroat.odb

# PICTURES
# The GUI draws offscreen from a script passed to gui::show.
set pictures {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    save_image -width 2400 $::out/placement.png
    gui::set_display_controls "Layers/*" visible false
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width 2400 $::out/congestion.png
    exit
}
gui::show $pictures false
