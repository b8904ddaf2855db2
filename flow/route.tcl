source flow/views.tcl
read_db $::env(IN)
set out $::env(OUT)

# FILL
# Fill goes in before detailed routing, so the router sees every cell that the layout will hold and the
# wells run unbroken along each row.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
check_antennas -report_file $out/antenna.rpt

# The database and the DEF are written before any extraction, which drops the router's patches.
write_db $out/rubythroat.odb
