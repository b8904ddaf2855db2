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
                if {[$inst findITerm CLK] ne "NULL" && ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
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

# CLOCK GATES
# A gate whose registers form groups far apart is cloned, one clone a group, placed at the centre of its
# group. The tree builder spans one H-tree over a gate's bounding box, and with the insert stages split
# between two groups 1.1 mm apart its leaves stood over the empty middle, pushed to the edge of an SRAM up to
# 1 mm from their registers. A clone has the same CLK, GATE and SCE nets, so every register is still behind
# exactly one gate. The gate itself keeps the group nearest to it and stays where placement put it. With
# every gate moved to the centre of its registers before the tree, skew after global routing read 0.97 ns at
# the slow corner against 0.55 ns, and setup WNS -0.24 ns against -0.05 ns.
set cluster_minimum 8
set cluster_distance 200000
set cluster_ratio 1.25

proc centroid {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc spread {sinks} {
    lassign [centroid $sinks] center_x center_y
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + abs([lindex $sink 1] - $center_x) + abs([lindex $sink 2] - $center_y)}]
    }
    return [expr {$sum / [llength $sinks]}]
}

# Two-means split along the longer side, kept only when the two groups lie further apart than they spread.
proc split_sinks {sinks} {
    if {[llength $sinks] < 2 * $::cluster_minimum} {
        return [list $sinks]
    }
    set by_x [lsort -real -index 1 $sinks]
    set by_y [lsort -real -index 2 $sinks]
    set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    set sorted [expr {$width >= $height ? $by_x : $by_y}]
    set a [lrange [lindex $sorted 0] 1 2]
    set b [lrange [lindex $sorted end] 1 2]
    for {set round 0} {$round < 12} {incr round} {
        set first {}
        set second {}
        foreach sink $sinks {
            lassign $sink iterm x y
            set to_a [expr {abs($x - [lindex $a 0]) + abs($y - [lindex $a 1])}]
            set to_b [expr {abs($x - [lindex $b 0]) + abs($y - [lindex $b 1])}]
            if {$to_a <= $to_b} {
                lappend first $sink
            } else {
                lappend second $sink
            }
        }
        if {![llength $first] || ![llength $second]} {
            return [list $sinks]
        }
        set a [centroid $first]
        set b [centroid $second]
    }
    if {[llength $first] < $::cluster_minimum || [llength $second] < $::cluster_minimum} {
        return [list $sinks]
    }
    set apart [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$apart < $::cluster_distance || $apart < $::cluster_ratio * ([spread $first] + [spread $second])} {
        return [list $sinks]
    }
    return [concat [split_sinks $first] [split_sinks $second]]
}

# A point inside an SRAM, with a 10 um margin, goes to the nearest side of it.
proc outside_macros {x y} {
    set margin 10000
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x_min [expr {[$box xMin] - $margin}]
        set x_max [expr {[$box xMax] + $margin}]
        set y_min [expr {[$box yMin] - $margin}]
        set y_max [expr {[$box yMax] + $margin}]
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
            continue
        }
        set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
            [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

proc place_near {inst x y} {
    lassign [outside_macros $x $y] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set gate_report [open $out/clock_gates.txt w]
foreach gate [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {![llength $sinks]} {
        continue
    }
    set clusters [split_sinks $sinks]
    if {[llength $clusters] > 1} {
        lassign [$gate getLocation] gate_x gate_y
        set nearest [lindex [lsort -real -index 0 [lmap cluster $clusters {
            lassign [centroid $cluster] x y
            list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $cluster
        }]] 0 1]
        set clusters [concat [list $nearest] [lsearch -all -inline -exact -not $clusters $nearest]]
    }
    set index 0
    foreach cluster $clusters {
        lassign [centroid $cluster] x y
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_$index"]
            $net setSigType [$output getSigType]
            [$clone findITerm GCLK] connect $net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        if {$index > 0} {
            place_near $clone $x $y
        }
        puts $gate_report [format "%-50s %4d registers, spread %4.0f um, centre %6.0f %6.0f" [$clone getName] \
            [llength $cluster] [expr {[spread $cluster] / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr index
    }
}
detailed_placement

# CLOCK TREES
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# LEAF BUFFERS
# The tree builder moves a branch point that falls on an SRAM to the SRAM's edge, which can leave a leaf far
# from its registers. Such a leaf and its dummy load go to the centre of the registers it drives.
proc leaf_sinks {buffer} {
    set output [$buffer findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK" && ![string match *sdlclkp* $master]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    return $sinks
}

proc leaf_distance {buffer sinks} {
    lassign [centroid $sinks] x y
    lassign [[$buffer findITerm X] getAvgXY] found buffer_x buffer_y
    return [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
}

set moved 0
foreach buffer [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} {
        continue
    }
    set sinks [leaf_sinks $buffer]
    if {![llength $sinks] || [leaf_distance $buffer $sinks] < 100} {
        continue
    }
    lassign [centroid $sinks] x y
    place_near $buffer $x $y
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match clkload* [$load getName]]} {
            place_near $load $x $y
        }
    }
    incr moved
}
puts "leaf buffers moved to their registers: $moved"
detailed_placement
estimate_parasitics -placement

# GATE SIZES
# Each gate gets the smallest of the three sizes that drives its branch with a slow-corner slew of 0.2 ns.
set gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
foreach cell [get_cells -of_objects [get_pins */GCLK]] {
    foreach size $gate_sizes {
        replace_cell $cell $size
        if {[get_property [get_pins [get_full_name $cell]/GCLK] slew_max] <= 0.2} {
            break
        }
    }
}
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
# registers. It drives the port's clock pin and those registers, since the read data is valid only from the
# falling edge until just after the next rising edge, and stands at their centre. A write-only port gets a
# leaf of the same size, fed from the same net, so that each leaf drives one macro pin. It stands beside the
# read port's leaf and drives the wire round the macro itself. Placed at the far pin, it hung that wire on
# the net above the read leaf, whose slew then reached 0.75 ns at the slow corner after global routing.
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
set macro_source {}
set macro_leaf_location {}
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
    place_near $buffer [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    dict set macro_source [$macro getName] [[$buffer findITerm A] getNet]
    dict set macro_leaf_location [$macro getName] [$buffer getLocation]
    puts $leaves "[$macro getName] clk$port: [llength $registers] capture and pending registers on $name"
}
foreach entry $macro_ports {
    lassign $entry macro port registers
    set clock_pin [$macro findITerm clk$port]
    if {[$clock_pin getNet] ne "NULL"} {
        continue
    }
    if {![dict exists $macro_source [$macro getName]]} {
        error "[$macro getName] has no port whose read data is used"
    }
    set name "[$macro getName].clk${port}_leaf"
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $leaf_buffer $name]
    [$buffer findITerm A] connect [dict get $macro_source [$macro getName]]
    [$buffer findITerm X] connect $net
    $clock_pin connect $net
    lassign [dict get $macro_leaf_location [$macro getName]] x y
    place_near $buffer $x $y
    puts $leaves "[$macro getName] clk$port: write only, leaf of its own beside the read port's"
}
close $leaves
estimate_parasitics -placement

# TIMING AFTER THE TREE
# The SDC is read again so that its port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
# scan_en gets a hold bound from the mean register of each clock, so that its paths at a capture step get hold
# repair, although each mode's SDC holds it constant.
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 -add_delay [get_ports scan_en]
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
# placement, since legalizing the tree's buffers moved one branch by 0.27 ns. The median is taken once,
# before the first round: taken again each round, it rose with every buffer, and with 58 branches the rounds
# chased it from 4.28 ns to 4.65 ns without settling.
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
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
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
    if {$round == 0} {
        set sorted [lsort -real [dict values $arrivals]]
        set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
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

# Gate sizes and the distance of every register leaf from its registers.
foreach gate [$block getInsts] {
    set master [[$gate getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        puts $gate_report "[$gate getName] $master"
    }
}
close $gate_report
set leaf_report [open $out/clock_leaves.txt w]
foreach buffer [$block getInsts] {
    if {[string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} {
        set sinks [leaf_sinks $buffer]
        if {[llength $sinks]} {
            puts $leaf_report [format "%8.1f um %4d registers %s" [leaf_distance $buffer $sinks] [llength $sinks] [$buffer getName]]
        }
    }
}
close $leaf_report

write_db $out/rubythroat.odb
