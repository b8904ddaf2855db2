source flow/corners.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source flow/rc_corners.tcl
set out $::env(OUT)
set block [ord::get_db_block]

# Both test inputs are constant in each mode's SDC. Freed here, the shift paths get hold repair too.
unset_case_analysis [get_ports {scan_en scan_mode}]

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
detailed_placement

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a tree of their own, which came out 0.6 ns behind the registers' at the
# slow corner. Their clock pins are taken off before the tree and hung on the register tree after it.
proc capture_registers {iterms} {
    set registers {}
    set front $iterms
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach iterm $front {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_1"} {
                    if {[[$load getMTerm] getName] eq "D" && $inst ni $registers} {
                        lappend registers $inst
                    }
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next $output
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $registers
}

# A port's read-pending register, which enables its capture registers, is clocked with them.
set pending {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.(port0_read_pending|read_pending)\$} [$inst getName] -> wrapper register]} {
        dict set pending $wrapper.[expr {$register eq "read_pending" ? 1 : 0}] $inst
    }
}

set macro_ports {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach port {0 1} {
        set outputs {}
        foreach iterm [$macro getITerms] {
            if {[regexp "^dout$port\\\[" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend outputs $iterm
            }
        }
        set clock_pin [$macro findITerm clk$port]
        set registers [capture_registers $outputs]
        set key [regsub {\.u_macro$} [$macro getName] ""].$port
        if {[llength $registers] && [dict exists $pending $key]} {
            lappend registers [dict get $pending $key]
        }
        lappend macro_ports [list $macro $port $registers]
        $clock_pin disconnect
    }
}

# CLOCK TREES
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK PIN BUFFERS
# Each clock input drives its tree through a clkbuf_16 beside the pin. The tree builder starts at the pin, and
# without this buffer the first routed run drove 0.25 pF of wire from core_clk with a 1.08 ns slew. Put in
# before the tree, the buffer led the tree builder to a tree 1.4 ns deeper, so it goes in after it and delays
# every sink alike.
set root_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach name {core_clk reg_clk} {
    set port [$block findBTerm $name]
    set source [$port getNet]
    set net [odb::dbNet_create $block "${name}_pin"]
    $net setSigType CLOCK
    foreach iterm [$source getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    set buffer [odb::dbInst_create $block $root_buffer "${name}_pin_buffer"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    set pin [$port getBBox]
    $buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMin] + 2720}]
    $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# MACRO LEAVES
# Each SRAM port gets a leaf buffer of its own, fed from the net above the leaf that clocks most of its capture
# registers.
# It drives the port's clock pin and those registers, since the read data is valid only from the falling
# edge until just after the next rising edge. A write-only port shares the leaf of its macro's read port.
proc leaf_source {registers} {
    set counts {}
    foreach register $registers {
        dict incr counts [[$register findITerm CLK] getNet]
    }
    set best ""
    dict for {net count} $counts {
        if {$best eq "" || $count > [dict get $counts $best]} {
            set best $net
        }
    }
    # One level up from that leaf, so that the macro's own buffer takes the place of the leaf's.
    set driver [$best getFirstOutput]
    if {$driver ne "NULL" && [string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
        return [[[$driver getInst] findITerm A] getNet]
    }
    return $best
}

set leaf_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set leaves [open $out/macro_leaves.txt w]
set macro_leaf {}
foreach entry $macro_ports {
    lassign $entry macro port registers
    if {![llength $registers]} {
        continue
    }
    set name "[$macro getName].clk${port}_leaf"
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $leaf_buffer $name]
    [$buffer findITerm A] connect [leaf_source $registers]
    [$buffer findITerm X] connect $net
    set sinks [concat [$macro findITerm clk$port] [lmap register $registers {$register findITerm CLK}]]
    set x 0
    set y 0
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
        lassign [$sink getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    $buffer setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
    $buffer setPlacementStatus PLACED
    dict set macro_leaf [$macro getName] $net
    puts $leaves "[$macro getName] clk$port: [llength $registers] capture and pending registers on $name"
}
foreach entry $macro_ports {
    lassign $entry macro port registers
    set clock_pin [$macro findITerm clk$port]
    if {[$clock_pin getNet] ne "NULL"} {
        continue
    }
    if {![dict exists $macro_leaf [$macro getName]]} {
        error "[$macro getName] has no port whose read data is used"
    }
    $clock_pin connect [dict get $macro_leaf [$macro getName]]
    puts $leaves "[$macro getName] clk$port: write only, on the read port's leaf"
}
close $leaves
estimate_parasitics -placement

# TIMING AFTER THE TREE
# The SDC is read again so that its port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder balances the clock gates' branches coarsely: the front-end branch came out a nanosecond
# ahead of the heap's at the slow corner, with the ingress registers that time the spike ports on it. A
# branch whose registers arrive early gets clock buffers ahead of its gate, one a round, until its mean
# arrival is within 0.1 ns of the median over every core_clk register. Arrivals are read on legal
# placement, since legalizing the tree's buffers moved one branch by 0.27 ns.
proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} {
            continue
        }
        set name [string map {\\ ""} [get_full_name $cell]]
        dict set arrivals $name [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc gate_registers {gate} {
    set registers {}
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set output [$inst findITerm X]
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend registers [string map {\\ ""} [$inst getName]]
                } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set front $next
    }
    return $registers
}

set delay_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
        lappend gates $inst [gate_registers $inst]
    }
}

# Every core_clk register sits behind exactly one clock gate. Only synchronizer stages run free.
set gated {}
foreach {gate registers} $gates {
    foreach register $registers {
        dict incr gated $register
    }
}
foreach {gate registers} $gates {
    if {[dict exists $gated [string map {\\ ""} [$gate getName]]]} {
        error "[$gate getName] sits behind another clock gate"
    }
}
set free {}
set count 0
foreach register [dict keys [register_arrivals]] {
    if {![dict exists $gated $register]} {
        lappend free $register
        continue
    }
    incr count
    if {[dict get $gated $register] != 1} {
        error "$register is behind [dict get $gated $register] clock gates"
    }
}
foreach register $free {
    set first $register
    if {![string match *_sync.stage1* $register]} {
        set data [[[$block findInst $register] findITerm D] getNet]
        set first [[[$data getFirstOutput] getInst] getName]
    }
    if {![string match *_sync.stage1* $first]} {
        error "$register runs free of any clock gate"
    }
}
puts "core_clk registers: $count behind one clock gate each, [llength $free] synchronizer stages free"

set added 0
for {set round 0} {$round < 12} {incr round} {
    set arrivals [register_arrivals]
    set sorted [lsort -real [dict values $arrivals]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set early 0
    foreach {gate registers} $gates {
        set times {}
        foreach register $registers {
            if {[dict exists $arrivals $register]} {
                lappend times [dict get $arrivals $register]
            }
        }
        if {![llength $times]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$mean > $median - 0.1} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set name "[$gate getName].delay$round"
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $delay_buffer $name]
        [$buffer findITerm A] connect [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        [$buffer findITerm X] connect $net
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr early
        incr added
    }
    puts "gated branches, round $round: median [format %.3f $median] ns, $early branches delayed"
    if {!$early} {
        break
    }
    estimate_parasitics -placement
}
puts "gated branches: $added delay buffers"
report_clock_skew -scenes slow

global_connect
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $out/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $out/hold_paths.rpt

write_db $out/rubythroat.odb
