# Shared by the repair rounds (flow/eco.tcl) and the skew mend (flow/eco_skew.tcl), after flow/eco_balance.tcl.

# The worst setup slack at the D pins of the registers below a clock net, through clock buffers and delay cells.
proc below_data_slack {net} {
    set worst inf
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach n $front {
            foreach load [loads_of $n] {
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[is_tree_cell $inst] || [string match sky130_fd_sc_hd__clkdlybuf* $master]} {
                    set output [output_of $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                    continue
                }
                if {[$inst findITerm D] eq "NULL"} {
                    continue
                }
                set slack [get_property [get_pins [sta_name "[$inst getName]/D"]] slack_max]
                if {[string is double -strict $slack] && $slack < $worst} {
                    set worst $slack
                }
            }
        }
        set front $next
    }
    return $worst
}
