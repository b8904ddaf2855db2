# Routing after an ECO edit, shared by the clock ECO and the repair rounds. The edits run outside incremental
# routing, which stopped the global-route stage twice (GRT-0229 in repair_timing, signal 11 in detailed
# placement). The guides are made again for the whole design with the settings of the global-route stage, and
# the detailed router keeps the wires of every net that still has them.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
file delete -force {*}[glob -nocomplain $out/congestion*.rpt]
global_route -congestion_report_file $out/congestion.rpt -allow_congestion
# The detailed router refuses guides that global routing left congested (DRT-0352). The third ECO attempt's
# first repair round left four gcells one track over in the heap logic, where wires kept from before fill all
# but one or two tracks; global routing asked for no adjustment there (GRT-0704), and with met3 and met4 at
# their full capacity one gcell stayed over, among nets that had all lost their wires already. So, up to three
# times: every signal net whose guides cross a congested gcell loses its kept wires too, and global routing
# runs again with met3 and met4 at no adjustment.
proc congested_boxes {file} {
    set boxes {}
    if {![file exists $file]} {
        return $boxes
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * 1000)}}]
        } elseif {[regexp {bbox} $line]} {
            close $channel
            error "eco: unread line in $file: $line"
        }
    }
    close $channel
    return $boxes
}
for {set attempt 1} {$attempt <= 3 && [llength [congested_boxes $out/congestion.rpt]]} {incr attempt} {
    set boxes [congested_boxes $out/congestion.rpt]
    set ripped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set crosses 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach congested $boxes {
                lassign $congested x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    set crosses 1
                    break
                }
            }
            if {$crosses} {
                break
            }
        }
        if {$crosses} {
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
    }
    puts "eco: global routing congested in [llength $boxes] gcells; $ripped routed signal nets through them lose their wires, met3 and met4 at no adjustment (attempt $attempt)"
    file rename -force $out/congestion.rpt $out/congestion_$attempt.rpt
    set_global_routing_layer_adjustment met3 0
    set_global_routing_layer_adjustment met4 0
    global_route -congestion_report_file $out/congestion.rpt -allow_congestion
}
set route_options [list -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2
    detailed_route {*}$route_options
}
check_antennas -report_file $out/antenna.rpt

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
