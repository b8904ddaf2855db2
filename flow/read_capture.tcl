# READ CAPTURE REGISTERS
# Read data is valid only from the falling edge until just after the next rising edge, so each port's
# capture registers and its read-pending register stand in rows in front of the port's dout pins. They are
# placed before global placement and held there (FIRM), so that placement builds the rest around them.
# Left to the placer, level 2 capture registers stood a few hundred um from their banks, and the dout1
# pins drove up to 59 fF against their 27.6 fF limit.

# A capture register takes the dout pin at D through at most three gates: the enable multiplexer, and in
# some bits the gates that synthesis merged with it. A register reached from two ports is left to the placer.
proc port_captures {macro port} {
    set captures {}
    foreach iterm [$macro getITerms] {
        if {![regexp "^dout$port\\\[" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_x [[$iterm getBBox] xCenter]
        set front [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
            set next {}
            foreach net $front {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    if {[$inst findITerm CLK] ne "NULL"} {
                        if {[[$load getMTerm] getName] eq "D" && ![dict exists $captures $inst]} {
                            dict set captures $inst $pin_x
                        }
                    } elseif {$depth < 3} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set front $next
        }
    }
    return $captures
}

# The pending registers by wrapper and port.
set pending {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.(port0_read_pending|read_pending)\$} [$inst getName] -> wrapper register]} {
        dict set pending $wrapper.[expr {$register eq "read_pending" ? 1 : 0}] $inst
    }
}

# Occupied spans of each row, from the taps and every register placed so far.
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_x {row_y x width} {
    global occupied
    set spans [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x $right
                set moved 1
            }
        }
    }
    return $x
}

# READ-DATA LOADS
# Every SRAM output pin drives a short net: its one load, the capture multiplexer or the first gate of the
# read logic, stands in the row nearest the pin, centred on it where the row is free, and the capture
# registers take the rows behind. A pin with more than one load, or whose load also takes another SRAM
# output, drives one buffer placed so instead. Left to the placer, these loads stood up to 116 um from their
# pins, and after routing one such net needed an antenna diode and reached 28.4 fF against the pin's
# 27.56 fF limit at the slow corner.
proc row_free {row_y x width} {
    global occupied
    if {![dict exists $occupied $row_y]} {
        return 1
    }
    foreach span [dict get $occupied $row_y] {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
            return 0
        }
    }
    return 1
}
# The free site nearest x in the row, within 15 um either way; empty if none.
proc nearest_free {row_y row_left row_right x width} {
    global site_width dbu
    set x [expr {$row_left + ($x - $row_left) / $site_width * $site_width}]
    for {set step 0} {$step * $site_width <= 15 * $dbu} {incr step} {
        foreach candidate [list [expr {$x - $step * $site_width}] [expr {$x + $step * $site_width}]] {
            if {$candidate >= $row_left && $candidate + $width <= $row_right && [row_free $row_y $candidate $width]} {
                return $candidate
            }
        }
    }
    return ""
}
# Rows beside the macro on the side of the pin, nearest first: {y distance orient xMin xMax}.
proc facing_rows {macro pin_y} {
    global block
    set macro_box [$macro getBBox]
    set below [expr {abs($pin_y - [$macro_box yMin]) < abs($pin_y - [$macro_box yMax])}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$below && [$box yMax] <= [$macro_box yMin]} {
            lappend rows [list [$box yMin] [expr {[$macro_box yMin] - [$box yMax]}] [$row getOrient] [$box xMin] [$box xMax]]
        } elseif {!$below && [$box yMin] >= [$macro_box yMax]} {
            lappend rows [list [$box yMin] [expr {[$box yMin] - [$macro_box yMax]}] [$row getOrient] [$box xMin] [$box xMax]]
        }
    }
    return [lsort -integer -index 1 $rows]
}
proc place_in_front {macro iterm inst} {
    global occupied front_rows
    set pin_box [$iterm getBBox]
    set width [[$inst getMaster] getWidth]
    set port [string index [[$iterm getMTerm] getName] 4]
    foreach row [facing_rows $macro [$pin_box yCenter]] {
        lassign $row row_y distance orient row_left row_right
        set x [nearest_free $row_y $row_left $row_right [expr {[$pin_box xCenter] - $width / 2}] $width]
        if {$x ne ""} {
            $inst setLocation $x $row_y
            $inst setOrient $orient
            $inst setPlacementStatus FIRM
            dict lappend occupied $row_y [list $x [expr {$x + $width}]]
            dict set front_rows [$macro getName].$port $row_y 1
            return
        }
    }
    error "read capture: no free site in front of [$macro getName]/[[$iterm getMTerm] getName]"
}

# Loads of each SRAM output net, and the SRAM outputs that feed each load cell.
set front_rows {}
set front_loads {}
set sram_inputs {}
set pin_loads {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                lappend loads $load
                dict incr sram_inputs [[$load getInst] getName]
            }
        }
        if {[llength $loads]} {
            lappend pin_loads [list $macro $iterm $loads]
        }
    }
}
set moved_loads 0
set buffers 0
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
foreach entry $pin_loads {
    lassign $entry macro iterm loads
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [dict get $sram_inputs [$inst getName]] == 1} {
        place_in_front $macro $iterm $inst
        lappend front_loads $inst
        incr moved_loads
        continue
    }
    set name [string map {[ _ ] ""} "[regsub {\.u_macro$} [$macro getName] ""].[[$iterm getMTerm] getName]"]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_buffered]
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm X] connect $net
    place_in_front $macro $iterm $buffer
    lappend front_loads $buffer
    incr buffers
}
puts "read data: $moved_loads loads and $buffers buffers placed in front of the SRAM output pins"

set owners {}
set reached {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
        foreach port {0 1} {
            dict for {inst pin_x} [port_captures $macro $port] {
                dict lappend owners $inst $macro.$port
                dict set reached $macro.$port $inst $pin_x
            }
        }
    }
}

set placed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]
    set wrapper [regsub {\.u_macro$} [$macro getName] ""]
    foreach port {0 1} {
        set captures {}
        if {[dict exists $reached $macro.$port]} {
            dict for {inst pin_x} [dict get $reached $macro.$port] {
                if {[llength [dict get $owners $inst]] == 1} {
                    lappend captures [list $inst $pin_x]
                }
            }
        }
        set captures [lsort -integer -index 1 $captures]
        if {![llength $captures]} {
            continue
        }
        if {[dict exists $pending $wrapper.$port]} {
            set pending_register [dict get $pending $wrapper.$port]
            lappend captures [list $pending_register [lindex $captures end 1]]
        }

        # Rows facing the pins, nearest first, behind those of the read-data loads.
        set pin_y [[[$macro findITerm "dout$port\[0\]"] getBBox] yCenter]
        set left [lindex $captures 0 1]
        set right [lindex $captures end 1]
        set rows {}
        foreach row [facing_rows $macro $pin_y] {
            lassign $row row_y distance orient row_left row_right
            if {$row_left > $left || $row_right < $right ||
                [dict exists $front_rows [$macro getName].$port $row_y]} {
                continue
            }
            lappend rows $row
        }

        # Enough rows for the registers over the pins' span plus a register width on each side.
        set total 0
        foreach capture $captures {
            incr total [[[lindex $capture 0] getMaster] getWidth]
        }
        set span [expr {$right - $left + 2 * round(10 * $dbu)}]
        set count [expr {int(ceil(double($total) / $span))}]
        set per_row [expr {int(ceil(double([llength $captures]) / $count))}]
        for {set index 0} {$index < [llength $captures]} {incr index $per_row} {
            set group [lrange $captures $index [expr {$index + $per_row - 1}]]
            lassign [lindex $rows [expr {$index / $per_row}]] row_y distance orient row_x
            set width 0
            foreach capture $group {
                incr width [[[lindex $capture 0] getMaster] getWidth]
            }
            set centre [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
            set x [expr {$row_x + ($centre - $width / 2 - $row_x) / $site_width * $site_width}]
            foreach capture $group {
                set inst [lindex $capture 0]
                set inst_width [[$inst getMaster] getWidth]
                set x [free_x $row_y $x $inst_width]
                $inst setLocation $x $row_y
                $inst setOrient $orient
                $inst setPlacementStatus FIRM
                dict lappend occupied $row_y [list $x [expr {$x + $inst_width}]]
                set x [expr {$x + $inst_width}]
                incr placed
            }
        }
    }
}
puts "read capture: $placed registers placed in front of their dout pins"
