source flow/views.tcl
read_db $::env(IN)
set out $::env(OUT)

# GUIDES
# The incremental routes of the repairs can leave the guides flagged as congested, which the detailed router
# refuses (DRT-0352), so they are made again with the settings of the global-route stage.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_report_file $out/congestion.rpt -allow_congestion

# DETAILED ROUTE
set route_options [list -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# The first detailed route left 89 nets over the antenna ratio despite the margin of the global-route repair.
# Each round adds diodes where the routed wires need them and routes the changed nets again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2
    detailed_route {*}$route_options
}
check_antennas -report_file $out/antenna.rpt

# FILL
# Fill cells carry only the rails and wells, so they go in after routing and keep the wells unbroken.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# The database is written before any extraction, which drops the router's patches.
write_db $out/rubythroat.odb
