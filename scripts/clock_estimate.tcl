# CLOCK FIGURES ON THE ESTIMATE AND ON EXTRACTION
# The figures that the ECO clock step judges its edits by, on one database at one corner: the spread of
# the clock arrivals at the core_clk registers and SRAM clock pins (without the SDC's derates, as the step and
# scripts/clock_skew.tcl read it), and the worst slew at those pins. With SPEF given, on those parasitics;
# without, on the placement estimate that the step uses (flow/rc_corners.tcl). Run it both ways on the final
# database to see how far the estimate stands from extraction.
#   DB=... CORNER=slow|typical|fast [SPEF=...] KIT=... openroad -exit scripts/clock_estimate.tcl
foreach name {DB CORNER KIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL clock estimate: $name is not given"
        exit 1
    }
}
set kit $::env(KIT)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set corner $::env(CORNER)
set libraries {slow sky130_fd_sc_hd__ss_100C_1v60 typical sky130_fd_sc_hd__tt_025C_1v80 fast sky130_fd_sc_hd__ff_n40C_1v95}
if {![dict exists $libraries $corner]} {
    puts "FAIL clock estimate: corner $corner is not slow, typical or fast"
    exit 1
}
set channel [open $kit/macros.txt]
set macros [split [string trim [read $channel]] \n]
close $channel
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach macro $macros {
    read_lef $kit/$macro.lef
}
read_liberty $cells/lib/[dict get $libraries $corner].lib
foreach macro $macros {
    read_liberty $kit/$macro.lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/rubythroat_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set source "extracted ($::env(SPEF))"
} else {
    # flow/rc_corners.tcl sets the wire values of every corner, as the ECO clock step loads them; this session
    # has one corner, so only that corner's lines are applied, without their -corner.
    set ::wanted $corner
    foreach command {set_layer_rc set_wire_rc} {
        rename $command original_$command
        proc $command {args} [format {
            set index [lsearch -exact $args -corner]
            if {$index < 0} {
                error "clock estimate: a line of flow/rc_corners.tcl names no corner: $args"
            }
            if {[lindex $args $index+1] eq $::wanted} {
                original_%1$s {*}[lreplace $args $index $index+1]
            }
        } $command]
    }
    source flow/rc_corners.tcl
    foreach command {set_layer_rc set_wire_rc} {
        rename $command ""
        rename original_$command $command
    }
    set corner $::wanted
    estimate_parasitics -placement
    set source "placement estimate"
}
unset_timing_derate

set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
        lappend registers $pin
    }
}
set macro_pins {}
foreach macro [get_cells -filter "is_memory" *] {
    lappend macro_pins {*}[get_pins [get_full_name $macro]/clk*]
}
set earliest ""
set latest ""
set worst {register {0.0 ""} sram {0.0 ""}}
foreach {kind pins} [list register $registers sram $macro_pins] {
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
            puts "FAIL clock estimate: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        if {$earliest eq "" || $time < $earliest} {
            set earliest $time
        }
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
        set slew [get_property $pin slew_max]
        if {$slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew [get_full_name $pin]]
        }
    }
}
puts [format "clock estimate, %s, %s: %d registers and %d SRAM clock pins, arrivals %.3f to %.3f ns, spread %.3f ns" \
    $corner $source [llength $registers] [llength $macro_pins] $earliest $latest [expr {$latest - $earliest}]]
foreach kind {register sram} {
    lassign [dict get $worst $kind] slew pin
    puts [format "clock estimate, %s, %s: worst %s clock-pin slew %.1f ps at %s" $corner $source $kind \
        [expr {$slew * 1000}] $pin]
}
