# Clock ECO on the routed database: the first step of the ECO stage.
#
# The release run's extracted tree missed three sign-off figures (clock-pin slew at tt 607 ps against 150 ps,
# port-register spread 0.755 ns against 0.5 ns, slew at ss up to 1.10 ns on clock buffer inputs) and the
# project's skew target (1.165 ns at ss against 0.7 ns). Reading that tree gave four causes, each repaired
# here by a rule that finds its cells by query:
#   1. Dead branches. The clock-tree step hangs each SRAM port and its capture registers on a leaf of their
#      own after the tree is built, which leaves the tree builder's leaves there driving only their dummy
#      loads. Those buffers stand at the SRAM rows and drag the branch nets above them across the band: one
#      clkbuf_16 of the bank gate's tree drove 21 inputs over 750 x 570 um with a 1.10 ns slew.
#   2. Registers on branch nets: a register hung on a net that drives several leaves, between their wires.
#   3. Wide leaves: an SRAM port's leaf drives its macro pin and up to 33 capture registers along the
#      macro's 410 um edge, at 0.2 ns at tt. Wide branches: after those edits, closure run 2 still read
#      1.02 ns at ss on one branch net of the bank gate that fed SRAM leaves on both SRAM rows.
#   4. Late branches: buffers that only repeat the clock for one or two others above late registers.
#   5. Early leaves: leaves next to the front-end gate reach their registers 0.75 ns before the mean.
# Each edit is judged on the placement estimate at the slow corner, then the changed nets are routed again.
# The repair rounds after it (flow/eco.tcl) balance the early leaves again on extracted parasitics.
source flow/corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
# scan_en gets a hold bound from the mean register of each clock, so that its paths at a capture step get hold
# repair, although each mode's SDC holds it constant.
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 -add_delay [get_ports scan_en]
source flow/rc_corners.tcl
set_propagated_clock [all_clocks]
set out $::env(OUT)
set block [ord::get_db_block]
set report [open $out/clock_eco.txt w]
set balance_estimate 1
source flow/eco_balance.tcl

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
remove_fillers
source flow/eco_nets.tcl
set shapes_before [net_shapes]
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

note "clock ECO on $::env(IN)"
summary "before (estimate)" [arrivals]
note [format "worst clock-pin slew before (estimate, slow corner): %.3f ns" [worst_clock_slew]]

# 1. DEAD BRANCHES
# A net of the tree whose loads are all dummies (cells whose output drives nothing) goes with its loads and
# its driving buffer, repeatedly, so that a chain that ends in dummies goes whole. A buffer other than a
# dummy that drives nothing goes too. Dummies on a net that still clocks something stay: they balance it.
proc remove_cell {inst} {
    set output [output_of $inst]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    touch [[input_of $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
    }
}
set removed 0
set removed_buffers 0
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        if {![is_tree_cell $inst]} {
            continue
        }
        set input [input_of $inst]
        if {$input eq "NULL" || ![is_clock_net [$input getNet]]} {
            continue
        }
        set output [output_of $inst]
        if {[is_dummy $inst]} {
            if {![string match clkload* [$inst getName]]} {
                lappend dead $inst
            }
            continue
        }
        set loads [loads_of [$output getNet]]
        if {[llength [[$output getNet] getBTerms]]} {
            continue
        }
        set all_dummies 1
        foreach load $loads {
            if {![is_tree_cell [$load getInst]] || ![is_dummy [$load getInst]]} {
                set all_dummies 0
                break
            }
        }
        if {$all_dummies} {
            foreach load $loads {
                lappend dead [$load getInst]
            }
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    # Each cell once, in the order found. A sort of the handles, which are memory addresses, changed the order
    # of removal from run to run, and with it the identifiers that the database gives the cells made later, so
    # that the early-leaf balancing met the leaves in another order and the step did not repeat.
    set unique {}
    foreach inst $dead {
        dict set unique [$inst getName] $inst
    }
    foreach inst [dict values $unique] {
        if {[string match clkload* [$inst getName]]} {
            incr removed
        } else {
            incr removed_buffers
        }
        remove_cell $inst
    }
}
note "dead branches: $removed_buffers buffers and $removed dummy loads removed"

# 2. REGISTERS ON BRANCH NETS
# A register on a net that also drives three or more tree buffers moves to the nearest leaf below that net
# that clocks registers, if one stands within 150 um.
set moved_registers 0
foreach net [$block getNets] {
    if {![is_clock_net $net]} {
        continue
    }
    set leaves {}
    set registers {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[is_tree_cell $inst]} {
            if {[is_dummy $inst]} {
                continue
            }
            set leaf_net [[output_of $inst] getNet]
            set clocks_registers 0
            foreach leaf_load [loads_of $leaf_net] {
                if {[[$leaf_load getMTerm] getName] eq "CLK" && ![is_tree_cell [$leaf_load getInst]]} {
                    set clocks_registers 1
                }
            }
            if {$clocks_registers} {
                lappend leaves $inst
            }
        } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend registers $load
        }
    }
    set tree_loads 0
    foreach load [loads_of $net] {
        incr tree_loads [is_tree_cell [$load getInst]]
    }
    if {![llength $registers] || ![llength $leaves] || $tree_loads < 3} {
        continue
    }
    foreach register $registers {
        lassign [$register getAvgXY] found x y
        set best ""
        foreach leaf $leaves {
            lassign [[output_of $leaf] getAvgXY] found leaf_x leaf_y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance <= 150000 && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $leaf]
            }
        }
        if {$best eq ""} {
            note "register [[$register getInst] getName] on branch net [$net getName]: no leaf within 150 um"
            continue
        }
        set leaf_net [[output_of [lindex $best 1]] getNet]
        $register disconnect
        $register connect $leaf_net
        touch $net
        touch $leaf_net
        incr moved_registers
        note "register [[$register getInst] getName] moved from branch net [$net getName] to [$leaf_net getName]"
    }
}
note "registers moved from branch nets to leaves: $moved_registers"

# 3. WIDE LEAVES
# A leaf buffer with 8 loads or more spread over more than 220 um along their longer side is cloned: its loads
# are cut into groups of at most 150 um in order along that side, and each group but the one nearest the
# buffer gets a clone fed from the buffer's input net, at the group's centre. After the first trial of this
# ECO, sign-off read clock-pin slews of 150 to 164 ps at tt on leaves of 8 to 14 registers over 227 to 338 um,
# and up to 293 ps on SRAM write-port pins 400 um from their leaf buffer. Branch nets are
# left as they are: cloning their buffers in the same way loaded the nets above them, and in a trial on the
# release run's database it moved the latest register from 4.87 to 5.14 ns on the estimate.
set span_limit 150000
set cloned 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [output_of $inst]
    if {$output eq "NULL" || ![is_clock_net [$output getNet]]} {
        continue
    }
    set net [$output getNet]
    set sinks {}
    foreach load [loads_of $net] {
        lassign [$load getAvgXY] found x y
        lappend sinks [list $load $x $y]
    }
    set tree_loads 0
    foreach load [loads_of $net] {
        if {[is_tree_cell [$load getInst]] && ![is_dummy [$load getInst]]} {
            incr tree_loads
        }
    }
    if {$tree_loads || [llength $sinks] < 8} {
        continue
    }
    set limit $span_limit
    set by_x [lsort -real -index 1 $sinks]
    set by_y [lsort -real -index 2 $sinks]
    set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set span [expr {max($width, $height)}]
    if {$span <= 220000} {
        continue
    }
    set sorted [expr {$axis == 1 ? $by_x : $by_y}]
    set groups {}
    set group {}
    set start ""
    foreach sink $sorted {
        set position [lindex $sink $axis]
        if {$start ne "" && $position - $start > $limit} {
            lappend groups $group
            set group {}
            set start ""
        }
        if {$start eq ""} {
            set start $position
        }
        lappend group $sink
    }
    lappend groups $group
    if {[llength $groups] < 2} {
        continue
    }
    # The group nearest the buffer keeps it; a macro clock pin in another group gets a clone beside it.
    lassign [[output_of $inst] getAvgXY] found buffer_x buffer_y
    set keep 0
    set nearest ""
    set index 0
    foreach group $groups {
        set x 0.0
        set y 0.0
        foreach sink $group {
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        set distance [expr {abs($x / [llength $group] - $buffer_x) + abs($y / [llength $group] - $buffer_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set keep $index
        }
        incr index
    }
    set source [[input_of $inst] getNet]
    set index 0
    foreach group $groups {
        if {$index == $keep} {
            incr index
            continue
        }
        set name "[$inst getName]_split$index"
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        set clone_net [odb::dbNet_create $block "${name}_net"]
        $clone_net setSigType CLOCK
        [input_of $clone] connect $source
        [output_of $clone] connect $clone_net
        set x 0.0
        set y 0.0
        foreach sink $group {
            set load [lindex $sink 0]
            $load disconnect
            $load connect $clone_net
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        place_at $clone [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        touch $clone_net
        incr cloned
        incr index
    }
    touch $net
    touch $source
    note [format "wide leaf %s: %d loads over %.0f um cut into %d groups" [$inst getName] [llength $sinks] \
        [expr {$span / 1000.0}] [llength $groups]]
}

# A leaf that drives a single macro clock pin more than 150 um away (an SRAM's write-only port, whose leaf
# stands beside the read port's) gets a clkbuf_16 beside the pin, driving it.
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach name {clk0 clk1} {
        set pin [$macro findITerm $name]
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [loads_of $net]] != 1} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            continue
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
        if {$distance <= 150000} {
            continue
        }
        set buffer_name "[$macro getName].${name}_repeater"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $buffer_name]
        set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
        $buffer_net setSigType CLOCK
        $pin disconnect
        [input_of $buffer] connect $net
        [output_of $buffer] connect $buffer_net
        $pin connect $buffer_net
        # Just outside the macro's edge nearest the pin.
        set box [$macro getBBox]
        set moves [list [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - 10000}] $pin_y] \
            [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + 5000}] $pin_y] \
            [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - 5000}]] \
            [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + 2720}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] edge x y
        place_at $buffer $x $y
        incr cloned
        note [format "macro clock pin %s/%s: %.0f um from its leaf, repeater beside it" [$macro getName] $name \
            [expr {$distance / 1000.0}]]
    }
}
note "leaf clones added: $cloned"
# Wide branches. A branch net of the tree whose loads see a slew over 0.6 ns on the estimate and spread over
# more than 600 um is cut: its loads more than 200 um from the driver are parted in two at the widest gap
# between them (across the SRAM rows on the bank gate's nets). First the driver is split in parallel, with no
# level more: each side, halved across if wider than 400 um, gets a clkbuf_16 beside the driver, fed from the
# net above, but for the part nearest the driver, which keeps it. If that makes the design's latest register,
# or the branch's own latest register, later by more than 0.05 ns on the estimate, or the slew no better, it
# is undone, and each side of two loads or more gets a clkbuf_16 at its centre that drives them (a level
# more), judged the same way. Closure run 2 read 1.02 ns at ss on the bank gate's branch net that fed the SRAM
# leaves and their clones on both SRAM rows (780 x 1,400 um), whose registers are among the latest, so that a
# level more made them later still (4.87 to 5.05 ns on the estimate); clones at the groups' centres, tried
# before, loaded the net above instead. The estimate reads these nets 0.1 to 0.2 ns slower than the
# extraction (1.22 and 0.73 ns against 1.02 and 0.64 ns).
proc net_worst_slew {net} {
    set worst 0.0
    foreach load [loads_of $net] {
        set name [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set slew [get_property [get_pins $name] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
proc load_extent {net} {
    set xs {}
    set ys {}
    foreach load [loads_of $net] {
        lassign [$load getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc branch_split {inst groups mode} {
    set net [[output_of $inst] getNet]
    set source [expr {$mode eq "level" ? $net : [[input_of $inst] getNet]}]
    set added {}
    foreach {side group} $groups {
        set name "[$inst getName]_${mode}_${side}"
        for {set index 1} {[$::block findInst $name] ne "NULL" || [$::block findNet "${name}_net"] ne "NULL"} {incr index} {
            set name "[$inst getName]_${mode}_${side}$index"
        }
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
        set buffer_net [odb::dbNet_create $::block "${name}_net"]
        $buffer_net setSigType CLOCK
        [input_of $buffer] connect $source
        [output_of $buffer] connect $buffer_net
        set x 0.0
        set y 0.0
        foreach sink $group {
            set load [lindex $sink 0]
            $load disconnect
            $load connect $buffer_net
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        if {$mode eq "level"} {
            place_at $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        } else {
            lassign [$inst getLocation] x y
            place_at $buffer $x [expr {$y + 2720 * ([llength $added] + 1)}]
        }
        lappend added $buffer
    }
    return $added
}
proc branch_unsplit {net added} {
    foreach buffer $added {
        set buffer_net [[output_of $buffer] getNet]
        foreach load [loads_of $buffer_net] {
            $load disconnect
            $load connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
    }
}
# The latest clock arrival under a net of the tree: its registers and SRAM clock pins, through tree cells.
proc cone_latest {net times} {
    set latest 0.0
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[is_tree_cell $inst]} {
            if {![is_dummy $inst]} {
                set latest [expr {max($latest, [cone_latest [[output_of $inst] getNet] $times])}]
            }
            continue
        }
        set name [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"]
        if {[dict exists $times $name]} {
            set latest [expr {max($latest, [dict get $times $name])}]
        }
    }
    return $latest
}
proc split_wide_branches {label} {
    global block
    set times [arrivals]
    set wide_branches {}
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [output_of $inst]
        if {$output eq "NULL" || ![is_clock_net [$output getNet]]} {
            continue
        }
        set net [$output getNet]
        set tree_loads 0
        foreach load [loads_of $net] {
            if {[is_tree_cell [$load getInst]] && ![is_dummy [$load getInst]]} {
                incr tree_loads
            }
        }
        if {$tree_loads < 4} {
            continue
        }
        lassign [load_extent $net] width height
        set slew [net_worst_slew $net]
        if {max($width, $height) <= 600000 || $slew <= 0.6} {
            continue
        }
        lappend wide_branches [list $inst $slew]
    }
    # Puts each group of loads behind a new clkbuf_16: at the group's centre fed from the branch net (a level
    # more), or beside the branch's driver fed from the net above it (the driver split in parallel).
    set branch_buffers 0
    foreach entry [lsort -real -decreasing -index 1 $wide_branches] {
        set inst [lindex $entry 0]
        set net [[output_of $inst] getNet]
        set latest_before [tcl::mathfunc::max {*}[dict values $times]]
        set branch_before [cone_latest $net $times]
        set slew_before [net_worst_slew $net]
        lassign [[output_of $inst] getAvgXY] found driver_x driver_y
        set far {}
        foreach load [loads_of $net] {
            lassign [$load getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 200000} {
                lappend far [list $load $x $y]
            }
        }
        # The two sides part at the widest gap between the loads, on the axis where that gap is widest.
        set cut ""
        foreach axis {1 2} {
            set sorted [lsort -real -index $axis $far]
            for {set index 1} {$index < [llength $sorted]} {incr index} {
                set low [lindex $sorted [expr {$index - 1}] $axis]
                set high [lindex $sorted $index $axis]
                if {$cut eq "" || $high - $low > [lindex $cut 1]} {
                    set cut [list $axis [expr {$high - $low}] [expr {($high + $low) / 2.0}]]
                }
            }
        }
        if {$cut eq ""} {
            continue
        }
        lassign $cut axis gap position
        set sides {}
        foreach sink $far {
            dict lappend sides [expr {[lindex $sink $axis] < $position ? "low" : "high"}] $sink
        }
        # A level more: each side of two loads or more. The driver split: the smaller side, when both have loads.
        set level {}
        dict for {side group} $sides {
            if {[llength $group] >= 2} {
                lappend level $side $group
            }
        }
        # The driver split: each side wider than 400 um across is halved at its middle load across, and every
        # part but the one nearest the driver gets its own clkbuf_16 beside the driver.
        set other [expr {3 - $axis}]
        set parts {}
        dict for {side group} $sides {
            set across [lsort -real -index $other $group]
            set extent [expr {[lindex $across end $other] - [lindex $across 0 $other]}]
            if {$extent > 400000 && [llength $group] >= 4} {
                set middle [expr {[llength $across] / 2}]
                lappend parts ${side}0 [lrange $across 0 [expr {$middle - 1}]] ${side}1 [lrange $across $middle end]
            } else {
                lappend parts $side $group
            }
        }
        set nearest ""
        foreach {part group} $parts {
            set x 0.0
            set y 0.0
            foreach sink $group {
                set x [expr {$x + [lindex $sink 1]}]
                set y [expr {$y + [lindex $sink 2]}]
            }
            set d [expr {abs($x / [llength $group] - $driver_x) + abs($y / [llength $group] - $driver_y)}]
            if {$nearest eq "" || $d < [lindex $nearest 1]} {
                set nearest [list $part $d]
            }
        }
        set parallel {}
        foreach {part group} $parts {
            if {$part ne [lindex $nearest 0]} {
                lappend parallel $part $group
            }
        }
        set kept 0
        # The driver split first: it adds no level. In release run 1.1 the level came first and was kept for
        # the front end's gated branch, since the design's latest register stayed where it was; its registers
        # then launched 0.63 ns later through the new level, into the early clock pins of the register port's
        # gate clones (the worst setup path, -0.325 ns), and the level buffer's input held the worst slew at ss
        # (0.642 ns once extracted, 0.51 ns on this estimate). Each mode is now also judged by the branch's own
        # latest register.
        foreach {mode groups} [list parallel $parallel level $level] {
            if {![llength $groups]} {
                continue
            }
            set added [branch_split $inst $groups $mode]
            set times_after [arrivals]
            set latest_after [tcl::mathfunc::max {*}[dict values $times_after]]
            set branch_after [cone_latest $net $times_after]
            set slew_after [net_worst_slew $net]
            foreach buffer $added {
                set slew_after [expr {max($slew_after, [net_worst_slew [[output_of $buffer] getNet]])}]
                if {$mode eq "parallel"} {
                    set branch_after [expr {max($branch_after, [cone_latest [[output_of $buffer] getNet] $times_after])}]
                }
            }
            set text [format "wide branch %s: load slew %.3f ns, %.3f ns with %d buffers (%s), latest register %.3f -> %.3f ns, in the branch %.3f -> %.3f ns" \
                [$inst getName] $slew_before $slew_after [llength $added] $mode $latest_before $latest_after \
                $branch_before $branch_after]
            if {$latest_after > $latest_before + 0.05 || $branch_after > $branch_before + 0.05 ||
                $slew_after >= $slew_before} {
                branch_unsplit $net $added
                set times [arrivals]
                note "$text; undone"
                continue
            }
            set times $times_after
            foreach buffer $added {
                touch [[output_of $buffer] getNet]
            }
            touch $net
            touch [[input_of $inst] getNet]
            incr branch_buffers [llength $added]
            note $text
            break
        }
    }
    note "$label: branch buffers added: $branch_buffers"
    return $branch_buffers
}
split_wide_branches "wide branches"
place_new_cells $old_cells

# 4. LATE BRANCHES
# A buffer of the tree that drives only one or two other buffers, under which every register is clocked more
# than 0.3 ns after the median, is taken out and its loads hang on its input net: a level of the tree less.
# The latest registers of the release run, the read data of the register port, sat two clkbuf_16 levels below
# a clone of its gate, four registers a leaf. Each removal is judged on the estimate and undone unless the
# branch's latest register comes 0.05 ns earlier: a small gate driving the leaves itself can be slower, so a
# gate right above is tried at its largest size with it.
# The cone's sink times; a clock gate or any pin without a time in the cone makes it unfit (an empty list).
proc cone_sinks {net times} {
    set found {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[is_tree_cell $inst]} {
            if {![is_dummy $inst]} {
                set below [cone_sinks [[output_of $inst] getNet] $times]
                if {![llength $below]} {
                    return {}
                }
                lappend found {*}$below
            }
        } else {
            set name [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"]
            if {![dict exists $times $name]} {
                return {}
            }
            lappend found [dict get $times $name]
        }
    }
    return $found
}
set times [arrivals]
set median [summary "after steps 1 to 3 (estimate)" $times]
set collapsed 0
set gone {}
foreach inst [$block getInsts] {
    # The tree builder's delay chains and the clock pins' buffers are kept.
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] || [is_dummy $inst] ||
        [string match delaybuf* [$inst getName]] || [string match *_pin_buffer [$inst getName]]} {
        continue
    }
    set input [input_of $inst]
    if {$input eq "NULL" || ![is_clock_net [$input getNet]]} {
        continue
    }
    set net [[output_of $inst] getNet]
    # One level a branch: nets already changed in this step are left alone.
    if {[dict exists $touched [$net getName]] || [dict exists $gone [[$input getNet] getName]]} {
        continue
    }
    set buffers 0
    set others 0
    foreach load [loads_of $net] {
        if {[is_tree_cell [$load getInst]] && ![is_dummy [$load getInst]]} {
            incr buffers
        } elseif {![is_tree_cell [$load getInst]]} {
            incr others
        }
    }
    if {$buffers < 1 || $buffers > 2 || $others} {
        continue
    }
    set sinks [cone_sinks $net $times]
    if {![llength $sinks] || [tcl::mathfunc::min {*}$sinks] < $median + 0.3} {
        continue
    }
    set source [$input getNet]
    set before [tcl::mathfunc::max {*}$sinks]
    set master [$inst getMaster]
    set location [$inst getLocation]
    set name [$inst getName]
    set net_name [$net getName]
    set dummies {}
    set moved {}
    foreach load [loads_of $net] {
        if {[is_tree_cell [$load getInst]] && [is_dummy [$load getInst]]} {
            lappend dummies [list [[$load getInst] getName] [[$load getInst] getMaster] [[$load getInst] getLocation]]
            odb::dbInst_destroy [$load getInst]
        } else {
            $load disconnect
            $load connect $source
            lappend moved $load
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    # A clock gate that now drives the leaves itself is tried at its largest size.
    set gate [$source getFirstOutput]
    set gate_master ""
    if {$gate ne "NULL" && [string match sky130_fd_sc_hd__sdlclkp_* [[[$gate getInst] getMaster] getName]]} {
        set gate [$gate getInst]
        set gate_master [[$gate getMaster] getName]
        replace_cell [get_cells [string map {\\ ""} [$gate getName]]] sky130_fd_sc_hd__sdlclkp_4
    }
    # Kept only where the estimate shows the latest register of the branch earlier by 0.05 ns or more.
    set times [arrivals]
    set after 0.0
    foreach load $moved {
        set below [cone_sinks [[output_of [$load getInst]] getNet] $times]
        if {[is_tree_cell [$load getInst]] && [llength $below]} {
            set after [expr {max($after, [tcl::mathfunc::max {*}$below])}]
        }
    }
    if {$after > $before - 0.05} {
        if {$gate_master ne ""} {
            replace_cell [get_cells [string map {\\ ""} [$gate getName]]] $gate_master
        }
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $net_name]
        $net setSigType CLOCK
        [input_of $inst] connect $source
        [output_of $inst] connect $net
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        foreach load $moved {
            $load disconnect
            $load connect $net
        }
        foreach dummy $dummies {
            lassign $dummy dummy_name dummy_master dummy_location
            set cell [odb::dbInst_create $block $dummy_master $dummy_name]
            [input_of $cell] connect $net
            $cell setLocation {*}$dummy_location
            $cell setPlacementStatus PLACED
        }
        note [format "late branch %s: latest register %.3f ns, %.3f ns without it; kept" $name $before $after]
        continue
    }
    note [format "late branch %s: latest register %.3f ns, %.3f ns without it; taken out" $name $before $after]
    touch $source
    dict set gone $net_name 1
    incr collapsed
}
note "buffers taken out of late branches: $collapsed"
# Taking a level out can hang far SRAM clock-pin repeaters on a branch net again: the wide branches are cut
# once more.
split_wide_branches "wide branches after the late branches"

# The tree builder balanced the few ungated registers of core_clk with a chain of delay buffers, which left
# them the latest of all. A chain above registers clocked more than 0.3 ns after the median loses one delay
# buffer at a time, while they stay so late and none of them comes earlier than 0.25 ns before the median.
proc delay_chain {net} {
    set chain {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            break
        }
        set inst [$driver getInst]
        if {[string match delaybuf* [$inst getName]] && [llength [loads_of $net]] == 1} {
            lappend chain $inst
        }
        set net [[input_of $inst] getNet]
    }
    return $chain
}
set shortened 0
foreach round {1 2 3 4 5} {
    set times [arrivals]
    set median [summary "delay chains, round $round (estimate)" $times]
    set done 1
    foreach net [$block getNets] {
        if {![is_clock_net $net]} {
            continue
        }
        set sinks [cone_sinks $net $times]
        set driver [$net getFirstOutput]
        if {![llength $sinks] || $driver eq "NULL" || ![is_tree_cell [$driver getInst]] ||
            [tcl::mathfunc::min {*}$sinks] < $median + 0.3} {
            continue
        }
        set chain [delay_chain $net]
        if {![llength $chain]} {
            continue
        }
        set buffer [lindex $chain 0]
        set output_net [[output_of $buffer] getNet]
        set source [[input_of $buffer] getNet]
        foreach load [loads_of $output_net] {
            $load disconnect
            $load connect $source
        }
        note [format "delay chain above %s: registers from %.3f ns, %s taken out" [$net getName] \
            [tcl::mathfunc::min {*}$sinks] [$buffer getName]]
        touch $source
        odb::dbInst_destroy $buffer
        dict unset touched [$output_net getName]
        odb::dbNet_destroy $output_net
        incr shortened
        set done 0
        break
    }
    if {$done} {
        break
    }
}
note "delay buffers taken out of chains: $shortened"

balance_early "early leaves (estimate)"
place_new_cells $old_cells
check_placement -verbose
set times [arrivals]
set median [summary "after (estimate)" $times]
foreach net [$block getNets] {
    if {![is_clock_net $net]} {
        continue
    }
    set late {}
    foreach load [loads_of $net] {
        set name [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[dict exists $times $name] && [dict get $times $name] > $median + 0.3} {
            lappend late [dict get $times $name]
        }
    }
    if {[llength $late]} {
        note [format "  late net %s: %d sinks from %.3f to %.3f ns" [$net getName] [llength $late] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    }
}
note [format "worst clock-pin slew after (estimate, slow corner): %.3f ns" [worst_clock_slew]]

# WIRES
# Every net whose pins changed loses its wires; global routing makes the guides again for the whole design and
# the detailed router keeps the wires of every other net.
set rerouted [unroute_changed $shapes_before]
note "clock ECO: $rerouted nets to route again"
close $report
source flow/eco_route.tcl
write_db $out/rubythroat.odb
