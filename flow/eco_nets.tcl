# Shared by the ECO steps: which nets an edit touched, and placement of new cells around locked old ones.

# Each net's cells, pins and places, so that only the nets an edit touches lose their wires.
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]
        }
        dict set shapes [$net getName] $pins
    }
    return $shapes
}

# Every net that is new or whose cells, pins or places differ from $before loses its wires. Returns the count.
proc unroute_changed {before} {
    set block [ord::get_db_block]
    set changed 0
    dict for {name pins} [net_shapes] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    return $changed
}

# Legalizes the cells that are new or resized against $old (instance names to master names) while every other
# cell stays locked. A resized cell that the placement stage fixed (the SRAM capture registers) is freed for
# this and fixed again after it: a trial with a larger setup margin upsized one such register in its row and
# stopped on the overlap (DPL-0033). Tie cells stay movable: the legalizer does not keep a new cell out of a
# locked cell's padding, and a trial of the skew mend on release run 1.3b's routed database put a delay cell
# beside the tie cell of an SRAM pin, which check_placement then failed (DPL-0033, padding). The legalizer moves
# a tie cell only where a new cell needs its sites, and that tie cell's net is routed again.
proc place_new_cells {old} {
    set locked {}
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set same [expr {[dict exists $old $name] && [dict get $old $name] eq [[$inst getMaster] getName]}]
        set status [$inst getPlacementStatus]
        if {$same && $status eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {!$same && $status eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $fixed {
        $inst setPlacementStatus FIRM
    }
}
