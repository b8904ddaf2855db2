# Routing after an ECO edit, shared by the clock ECO and the repair rounds. The edits run outside incremental
# routing, which stopped the global-route stage twice (GRT-0229 in repair_timing, signal 11 in detailed
# placement). The guides are made again for the whole design with the settings of the global-route stage, and
# the detailed router keeps the wires of every net that still has them.
set_routing_layers -signal met1-met4 -clock met3-met4
proc congested {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [regexp {violation type} $text]
}
# The third ECO attempt's first repair round, routed in its repair session, left four gcells one track over
# among the heap's small logic cells (a capacity of one or two tracks there), and the detailed router refused
# those guides (DRT-0352). With met3 and met4 at no adjustment one gcell stayed over; after the routed signal
# nets through the gcells had lost their wires as well, all four. Global routing therefore runs again with less
# adjustment, step by step: met3 and met4 at none, then met1 and met2 at 0.2, then every layer at none. In
# closure run 3, where the rounds route in a session of their own (flow/eco_routing.tcl), one gcell stayed one
# track over at every step, and the detailed router read the guides, which -allow_congestion leaves unmarked.
# Each pass writes its reports under its own name: congestion.rpt, then congestion_antenna1.rpt and so on, with
# _1 to _3 for the relaxed attempts.
proc make_guides {out name label} {
    foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.10 met4 0.10} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set report $out/$name.rpt
    file delete -force $report {*}[glob -nocomplain $out/${name}_\[0-9\].rpt]
    global_route -congestion_report_file $report -allow_congestion
    set relaxations {{met3 0 met4 0} {met1 0.2 met2 0.2} {met1 0 met2 0}}
    for {set attempt 1} {$attempt <= [llength $relaxations] && [congested $report]} {incr attempt} {
        set relaxation [lindex $relaxations [expr {$attempt - 1}]]
        foreach {layer adjustment} $relaxation {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        puts "eco: global routing$label congested; again with $relaxation (attempt $attempt)"
        file rename -force $report $out/${name}_$attempt.rpt
        global_route -congestion_report_file $report -allow_congestion
    }
}
make_guides $out congestion ""
set route_options [list -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1]
# The detailed router can stop on a pin that it finds no access point for (DRT-1231), on a net that the edit
# did not touch: the release run 1.1's clock step stopped so on the reset pin of a heap register. The net of
# that pin loses its wires, and the database is routed again, up to three times. Routed again in the same
# session, every such attempt ended with violations that no iteration cleared: 453 in release run 1.3b's
# clock step, 1,146 in round 2 and 305 in the skew mend of release run 1.3c, against none in every step
# without the stop. The attempt after a stop therefore runs in a new session (flow/eco_routing.tcl), on the
# database written with that net and every net that had no wires before the stopped attempt unrouted, and
# this session ends with it.
proc open_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}
proc eco_detailed_route {options} {
    set open [open_nets]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set retry [expr {[info exists ::env(ECO_ROUTE_RETRY)] ? $::env(ECO_ROUTE_RETRY) : 0}]
    if {$retry >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error $message
    }
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for the pin $pin that the router found no access point for"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on the pin $pin that the router found no access point for"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set cleared 0
    foreach open_net $open {
        if {[$open_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$open_net getWire]
            incr cleared
        }
    }
    incr retry
    set db $::out/route_retry$retry.odb
    write_db $db
    puts "eco: no access point on $pin; the wires of [$net getName] and of $cleared nets that the stopped attempt had drawn removed; routed again in a new session from $db (attempt [expr {$retry + 1}])"
    set ::env(IN) $db
    set ::env(ECO_ROUTE_RETRY) $retry
    exec openroad -exit -no_splash flow/eco_routing.tcl >@ stdout 2>@ stderr
    exit 0
}
# The nets that a detailed-route report names. Every line of it is read: a line of another form stops the step.
proc violation_nets {file} {
    set nets {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*$|^violation type: |^\s*bbox = } $line]} {
            continue
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            close $channel
            error "eco: unread line in $file: $line"
        }
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                dict set nets $name 1
            }
        }
    }
    close $channel
    return [dict keys $nets]
}
# A detailed route that ends with violations has the wires of every signal or clock net that its report names
# removed, and routes them again, twice at most; what is then left stops the step.
proc eco_route_clean {options file} {
    file delete -force $file
    eco_detailed_route $options
    if {![file exists $file]} {
        error "eco: detailed routing wrote no report $file"
    }
    for {set pass 1} {[file size $file] > 0} {incr pass} {
        set names [violation_nets $file]
        if {$pass > 2} {
            error "eco: detailed routing left violations on [llength $names] nets ($file)"
        }
        set cleared 0
        foreach name $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {!$cleared} {
            error "eco: detailed routing left violations on no signal or clock net that could be routed again ($file)"
        }
        puts "eco: detailed routing left violations; the wires of $cleared nets removed, routed again (pass $pass)"
        file delete -force $file
        eco_detailed_route $options
        if {![file exists $file]} {
            error "eco: detailed routing wrote no report $file"
        }
    }
}
eco_route_clean $route_options $out/drc.rpt
# repair_antennas routes the nets that it gives a diode again by itself, and marks the guides of a gcell that
# stays over as congested; the detailed router then refuses them (DRT-0352). A trial of round 2 from release
# run 1.2's round 1 stopped so, after its first detailed route had ended with no violation around one gcell one
# track over. The guides are therefore made again after each antenna repair, as above.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2
    make_guides $out congestion_antenna[expr {$round + 1}] " after antenna repair [expr {$round + 1}]"
    eco_route_clean $route_options $out/drc.rpt
}
check_antennas -report_file $out/antenna.rpt

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
