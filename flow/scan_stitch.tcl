set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a net back through the given cells to the port that drives it.
proc source_port {net cells} {
    while {[set output [driver $net]] ne "NULL"} {
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $cells $master]} {
            error "[$net getName] is driven by [$inst getName] ($master)"
        }
        set input [expr {[regexp {dlclkp} $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$input is unconnected"
        }
    }
    set port [$net get1stBTerm]
    if {$port eq "NULL"} {
        error "[$net getName] has no driver"
    }
    return [$port getName]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS
set buffers {^sky130_fd_sc_hd__(buf|clkbuf)_}
set clock_cells {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|s?dlclkp)_}
set flops {}
set clock [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [source_port $enable $buffers] ne "scan_en"} {
        error "$name/SCE is not on scan_en"
    }
    if {[$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
        error "$name has no Q net to shift from"
    }
    set port [source_port [[$inst findITerm CLK] getNet] $clock_cells]
    if {$port ni {core_clk reg_clk}} {
        error "$name is clocked from $port"
    }
    dict set clock $inst $port
    lappend flops $inst
}

# SYNCHRONIZER PAIRS
# A first stage shifts straight into its second stage, whose D it already drives, so that its Q never gets a
# second load.
set second_stage [dict create]
foreach inst $flops {
    if {![regexp {_sync\.stage1\$} [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && !([$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq "SCD")} {
            lappend loads $iterm
        }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || ![dict exists $clock [$load getInst]]} {
        error "[$inst getName] drives [llength $loads] pins, not just its second stage's D"
    }
    set next [$load getInst]
    if {[dict get $clock $next] ne [dict get $clock $inst] || [dict exists $second_stage $next]} {
        error "[$inst getName] and [$next getName] are no synchronizer pair"
    }
    dict set second_stage $inst $next
}
set paired [dict values $second_stage]

# Units: {x y clock flops}, a pair as one unit at its first stage.
set units {}
foreach inst $flops {
    if {$inst in $paired} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
        lappend members [dict get $second_stage $inst]
    }
    lappend units [concat [center $inst] [dict get $clock $inst] [list $members]]
}

# ORDER
# Each chain goes east through the north half of its area and comes back west through the south half, so that
# both of its ends lie on the west side, near the scan pins. Each half is walked in columns, down and up in
# turn. A column of sqrt(3 / density) keeps links shortest when the flops are spread evenly.
proc serpentine {units} {
    set units [lsort -real -decreasing -index 1 $units]
    set half [expr {[llength $units] / 2}]
    set order {}
    foreach part [list [lrange $units 0 $half-1] [lrange $units $half end]] direction {east west} {
        if {![llength $part]} {
            continue
        }
        set xs [lmap unit $part {lindex $unit 0}]
        set ys [lmap unit $part {lindex $unit 1}]
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set area [expr {max(1.0, ($x1 - $x0) * double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
        set width [expr {max(5000.0, sqrt(3 * $area / [llength $part]))}]
        set last [expr {int(($x1 - $x0) / $width)}]
        set keyed {}
        foreach unit $part {
            if {$direction eq "east"} {
                set column [expr {int(([lindex $unit 0] - $x0) / $width)}]
                set y [expr {$column % 2 ? [lindex $unit 1] : -[lindex $unit 1]}]
            } else {
                set column [expr {int(($x1 - [lindex $unit 0]) / $width)}]
                set y [expr {($last - $column) % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
            }
            lappend keyed [list $column $y $unit]
        }
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# CHAINS
# Core flops are dealt north to south into bands of equal length. A pair that would overfill a band goes to the
# next one, and the next single flop takes its place.
set core_units {}
set register_units {}
foreach unit $units {
    if {[lindex $unit 2] eq "core_clk"} {
        lappend core_units $unit
    } else {
        lappend register_units $unit
    }
}
set core_flops 0
foreach unit $core_units {
    incr core_flops [llength [lindex $unit 3]]
}
set core_chains 7
set queue [lsort -real -decreasing -index 1 $core_units]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
    set target [expr {$core_flops / $core_chains + ($index < $core_flops % $core_chains)}]
    set band {}
    set rest {}
    set count 0
    foreach unit $queue {
        set size [llength [lindex $unit 3]]
        if {$count + $size <= $target} {
            lappend band $unit
            incr count $size
        } else {
            lappend rest $unit
        }
    }
    if {$count != $target} {
        error "chain $index takes $count flops, not $target"
    }
    lappend chains [list core_clk [serpentine $band]]
    set queue $rest
}
lappend chains [list reg_clk [serpentine $register_units]]

# STITCHING
# Each SCD leaves its old net for the previous flop's Q. The last Q reaches its output port through an AND with
# scan_mode, so that the port stays low in functional mode as the RTL ties it, and the buffers that held the
# port low go once nothing else uses them.
set port_gate [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set scan_mode [$block findNet scan_mode]
set freed {}
set stitched [dict create]
set report {}
set index 0
foreach chain $chains {
    lassign $chain clock ordered
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set previous [list [$pin xMin] [$pin yMin]]
    set length 0
    set chain_flops {}
    foreach unit $ordered {
        foreach inst [lindex $unit 3] {
            set scd [$inst findITerm SCD]
            lappend freed [[$scd getNet] getName]
            $scd disconnect
            $scd connect $net
            set net [[$inst findITerm Q] getNet]
            lassign [center $inst] x y
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            set previous [list $x $y]
            lappend chain_flops $inst
            dict incr stitched $inst
        }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set pin [$port getBBox]
    set length [expr {$length + abs([$pin xMin] - [lindex $previous 0]) + abs([$pin yMin] - [lindex $previous 1])}]
    set port_net [$port getNet]
    set output [driver $port_net]
    if {$output ne "NULL"} {
        set inst [$output getInst]
        if {![regexp $buffers [[$inst getMaster] getName]]} {
            error "scan_out\[$index\] is driven by [$inst getName]"
        }
        lappend freed [[[$inst findITerm A] getNet] getName]
        odb::dbInst_destroy $inst
    }
    set gate [odb::dbInst_create $block $port_gate "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $port_net
    $gate setLocation {*}[center [lindex $chain_flops end]]
    $gate setPlacementStatus PLACED
    set first [string map {\\ ""} [[lindex $chain_flops 0] getName]]
    set last [string map {\\ ""} [[lindex $chain_flops end] getName]]
    lappend report [list $index $clock [llength $chain_flops] $first $last [format %.1f [expr {$length / 1.0e6}]]]
    incr index
}

# UNUSED CELLS
set removed 0
for {set next 0} {$next < [llength $freed]} {incr next} {
    set net [$block findNet [lindex $freed $next]]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set output [driver $net]
    if {$loads || $output eq "NULL"} {
        continue
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    set dead [list $net]
    if {[regexp $buffers $master]} {
        lappend freed [[[$inst findITerm A] getNet] getName]
    } elseif {$master eq "sky130_fd_sc_hd__conb_1"} {
        set other [[$inst findITerm [expr {[[$output getMTerm] getName] eq "LO" ? "HI" : "LO"}]] getNet]
        if {$other ne "NULL"} {
            if {[llength [$other getITerms]] > 1 || [$other getBTermCount] > 0} {
                continue
            }
            lappend dead $other
        }
    } else {
        continue
    }
    odb::dbInst_destroy $inst
    foreach net $dead {
        odb::dbNet_destroy $net
    }
    incr removed
}

# FIGURES
foreach inst $flops {
    if {![dict exists $stitched $inst] || [dict get $stitched $inst] != 1} {
        error "[$inst getName] is on [expr {[dict exists $stitched $inst] ? [dict get $stitched $inst] : 0}] chains"
    }
}
set channel [open $::env(OUT)/chains.txt w]
foreach line $report {
    puts $channel [join [lrange $line 0 4]]
}
close $channel
puts "scan chains: [llength $flops] flops, [dict size $second_stage] synchronizer pairs, $removed tie and buffer cells removed"
foreach line $report {
    lassign $line index clock length first last wire
    puts [format "chain %d  %-8s %4d flops  %6.1f mm  %s .. %s" $index $clock $length $wire $first $last]
}
