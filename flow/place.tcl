source flow/views.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source flow/rc.tcl

# Both test inputs are constant in each mode's SDC, which would leave their nets unbuffered. Freed here, they
# get slew and fanout repair like any other net.
unset_case_analysis [get_ports {scan_en scan_mode}]

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
source flow/read_capture.tcl

# SPIKE_READY REGISTER
# spike_ready is one flop whose D comes from the timestep pins, at the east end of the south edge, through the
# lag compare, and whose Q drives the spike_ready pin on the west edge, some 4 mm of wire away. The input side
# leaves 6.9 ns inside the block for the compare, the wire and the flop's setup, the output side 6.2 ns for the
# flop and the wire. Left to the placer, in release run 1.3's first placement, the flop stood beside the
# spike_ready pin: 3.48 ns of slack on the output side and -1.27 ns on the input side at global route. It is
# placed 0.6 of the way in x from the spike_ready pin towards the timestep pins, at the pin's height in the
# logic band, and held there (FIRM) like the read capture registers, so that placement builds its cone around it.
proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ready_driver [[[$block findBTerm spike_ready] getNet] getFirstOutput]
if {$ready_driver eq "NULL" || [[$ready_driver getInst] findITerm CLK] eq "NULL"} {
    error "spike_ready is not driven by a register"
}
set ready_register [$ready_driver getInst]
lassign [pin_centre spike_ready] ready_x ready_y
set timestep_x 0.0
foreach name {ts_strobe ts_count[0] ts_count[1] ts_count[2] ts_count[3] ts_count[4] ts_count[5] ts_count[6] ts_count[7]} {
    set timestep_x [expr {$timestep_x + [lindex [pin_centre $name] 0] / 9.0}]
}
set x [expr {round($ready_x + 0.6 * ($timestep_x - $ready_x))}]
foreach macro [$block getInsts] {
    set box [$macro getBBox]
    if {[[$macro getMaster] isBlock] && $x >= [$box xMin] && $x <= [$box xMax] && $ready_y >= [$box yMin] && $ready_y <= [$box yMax]} {
        error "the spike_ready register's place ($x, $ready_y) lies on [$macro getName]"
    }
}
$ready_register setLocation $x $ready_y
$ready_register setPlacementStatus FIRM
puts [format "spike_ready register %s placed at %.1f %.1f um" [$ready_register getName] [expr {$x / 1000.0}] [expr {$ready_y / 1000.0}]]

# GLOBAL PLACEMENT
# At a target density of 0.60 the heap, cache and arbiter logic packed into about 1,100 x 530 um in the
# middle of the band, where global routing ran near full and the cache write broadcast routed at five
# times its estimated capacitance. Routability-driven placement did not help: its congestion estimate
# stayed above 1.16 through all 15 of its rounds, and the inflation it added left 2.98 m of wire at a
# target of 0.35 and 4.49 m at 0.50, against 2.10 m without it, with setup 1.8 and 3.1 ns short. The
# target of 0.50 spreads the timing-driven placement by a fifth instead.
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# SYNCHRONIZER PAIRS
# Timing-driven placement keeps the buffers of its repair. In one run it set the stages of the acknowledge
# synchronizer far apart with a buffer between them, which the scan stitch refuses and a synchronizer should
# not have. Such buffers go, and the second stage is put beside the first.
foreach inst [$block getInsts] {
    if {![regexp {_sync\.stage1\$} [$inst getName]]} {
        continue
    }
    set buffers {}
    set net [[$inst findITerm Q] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set next [[lindex $loads 0] getInst]
        if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$next getMaster] getName]]} {
            break
        }
        lappend buffers [$next getName]
        set net [[$next findITerm X] getNet]
    }
    if {![llength $buffers]} {
        continue
    }
    remove_buffers {*}$buffers
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            lassign [[$inst getBBox] xMax] x
            [$iterm getInst] setLocation $x [[$inst getBBox] yMin]
        }
    }
    puts "synchronizer [$inst getName]: [llength $buffers] buffers removed, second stage moved beside it"
}
set out $::env(OUT)
write_db $out/rubythroat_global.odb

# SCAN CHAINS
source flow/scan_stitch.tcl

# TIE CELLS
# Synthesis leaves one tie cell for each constant, whose net then spans the die to reach SRAM pins.
# Each load gets a tie cell of its own beside it.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# DESIGN REPAIR
# A buf_4 at the slow corner reaches the 0.5 ns slew limit at about 115 fF (Liberty table), which routed
# signal wire with its pin loads reaches in about 500 um, so longer nets are buffered here rather than left
# to diodes and detours after routing.
estimate_parasitics -placement
repair_design -max_wire_length 500

# DETAILED PLACEMENT
# Repair resizes some capture registers, so they are legalized with the rest and then held again.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus FIRM
}
# The read-data loads stay where they stand, but as placed cells, so that a later repair may resize them and
# legalization then shift them a site or two.
foreach inst $front_loads {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# REPORTS
# The farthest load of any SRAM output pin.
set farthest {0 ""}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || $load eq $iterm} {
                continue
            }
            set box [[$load getInst] getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - [$pin xCenter]) +
                abs(([$box yMin] + [$box yMax]) / 2 - [$pin yCenter])) / double($dbu)}]
            if {$distance > [lindex $farthest 0]} {
                set farthest [list $distance "[$macro getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}
puts [format "read data: farthest load %.1f um from its SRAM output pin (%s)" {*}$farthest]
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}

write_db $out/rubythroat.odb
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $out/rubythroat.v
