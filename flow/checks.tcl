source flow/views.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set failures 0

proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems]"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        incr ::failures
    } else {
        puts "PASS $name"
    }
}

# CONSTRAINTS
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
set unmatched {}
foreach line [split $messages \n] {
    if {[regexp -nocase {warning.*(not found|no valid|ignored|unknown)} $line]} {
        lappend unmatched $line
    }
}
verdict "constraints in $::env(SDC) match the design" $unmatched

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
set unconstrained {}
foreach line [split $messages \n] {
    if {[string trim $line] ne ""} {
        lappend unconstrained [string trim $line]
    }
}
verdict "every endpoint constrained under $::env(SDC)" $unconstrained

# MACROS
set illegal {}
set core [$block getCoreArea]
set macros_placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$master getName] ni $macros} {
        lappend illegal "$name is a [$master getName], not in the release's macro list"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend illegal "$name is off the 5 nm manufacturing grid"
    }
    foreach other $macros_placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
    lappend macros_placed $inst
}
if {![llength $macros_placed]} {
    lappend illegal "no macro in the design"
}
verdict "macros legal" $illegal

# SUPPLY PINS
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "vccd1" : "vssd1"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net {vccd1 vssd1} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend loose "$net: $message"
    }
}
verdict "every supply pin on the grid" $loose

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
