source flow/views.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source flow/rc.tcl
set out $::env(OUT)

# ROUTING LAYERS
# Signals and clocks stay on met1 to met4; met5 carries only the supply straps.
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back on each layer for the detailed router, most on met1 under the rails.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# GLOBAL ROUTE
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/rubythroat.guide
write_db $out/rubythroat.odb

# TIMING
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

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
