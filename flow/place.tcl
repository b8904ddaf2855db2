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

# LAG COMPARE
# Left to the placer, in release run 1.3, the gates between the timestep pins and the spike_ready register
# (the lag compare against T and T + 1, the strobe select and the AND with the buffer's ready term) stood
# beside T's registers, 922 um west of the register: ts_count crossed the die to them through twelve buffers
# and D crossed back over 0.28 pF, and the repair rounds' buffers on those nets, timed without wires, took
# that path from -0.41 to -1.89 ns. Those gates, the ones that both the timestep pins and the register's D
# reach, are moved here onto the register, and the buffers that timing-driven placement had put among them
# are taken out, so that only the pins' nets cross to them; design repair below buffers those nets, and
# legalization spreads the gates around the register. T's registers reach them over a whole clock period.
proc is_register {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    foreach pin {CLK CLK_N GATE GATE_N} {
        if {[$inst findITerm $pin] ne "NULL"} {
            return 1
        }
    }
    return 0
}
proc cone {nets direction} {
    set found [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                if {[dict exists $found $inst] || [is_register $inst]} {
                    continue
                }
                dict set found $inst 1
                foreach other [$inst getITerms] {
                    if {($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]) &&
                        [$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
set pin_nets {}
foreach name {ts_strobe ts_count[0] ts_count[1] ts_count[2] ts_count[3] ts_count[4] ts_count[5] ts_count[6] ts_count[7]} {
    lappend pin_nets [[$block findBTerm $name] getNet]
}
set from_pins [cone $pin_nets forward]
set to_register [cone [list [[$ready_register findITerm D] getNet]] backward]
set compare {}
set compare_buffers {}
dict for {inst _} $to_register {
    if {[dict exists $from_pins $inst]} {
        if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend compare_buffers [$inst getName]
        } else {
            lappend compare $inst
        }
    }
}
if {[llength $compare] < 4} {
    error "lag compare: [llength $compare] gates between the timestep pins and the spike_ready register"
}
# remove_buffers strips every buffer when given no name, so it is called only with some. One that it keeps
# stays where placement put it: synthesis's buffer of ts_strobe, which the resizer refuses (RSZ-0097), also
# feeds the pin capture's clock gate and registers.
set removed 0
if {[llength $compare_buffers]} {
    remove_buffers {*}$compare_buffers
    foreach name $compare_buffers {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
}
set spread 0.0
lassign [$ready_register getLocation] register_x register_y
foreach inst $compare {
    lassign [$inst getLocation] old_x old_y
    set spread [expr {max($spread, abs($old_x - $register_x) + abs($old_y - $register_y))}]
    $inst setLocation $register_x $register_y
}
puts [format "lag compare: %d cells moved onto the spike_ready register (farthest was %.1f um from it), %d buffers removed" \
    [llength $compare] [expr {$spread / 1000.0}] $removed]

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
