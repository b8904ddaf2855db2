set out [lindex $argv 0]
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out

# The 2 kbyte 32x512 shape is withdrawn from the release.
set withdrawn {sky130_sram_2kbyte_1rw1r_32x512_8}

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc spit {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# MACRO LIST
set macros {}
foreach lef [lsort [glob $kit/lef/sky130_sram_*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name ni $withdrawn} {
        lappend macros $name
    }
}
spit $out/macros.txt "[join $macros \n]\n"
spit $out/withdrawn.txt "[join $withdrawn \n]\n"

# LEF WITH ANTENNA GATE AREA
# The kit's LEFs give no antenna values, so the router can't see the gate that a long net ends on.
foreach name $macros {
    set text ""
    foreach line [split [string trimright [slurp $kit/lef/$name.lef] \n] \n] {
        append text $line\n
        if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
            append text "${indent}ANTENNAGATEAREA 0.06 ;\n"
        }
    }
    spit $out/$name.lef $text
}

# LIBERTY WITHOUT THE PIN SLEW LIMIT
# The 0.04 ns limit on the address and mask pins is met by no cell at the slow corner and stops repair.
# The SDC sets a max transition on these pins instead.
set relaxed {}
foreach name $macros {
    set lib [glob $kit/lib/${name}_TT_*.lib]
    set text ""
    set group ""
    foreach line [split [string trimright [slurp $lib] \n] \n] {
        regexp {^\s*(?:bus|pin)\s*\(\s*([^)\s]+)\s*\)} $line -> group
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            lappend relaxed "$name $group"
            continue
        }
        append text $line\n
    }
    spit $out/$name.lib $text
}
spit $out/relaxed_pins.txt "[join $relaxed \n]\n"

puts "macros: [join $macros {, }]"
puts "withdrawn: [join $withdrawn {, }]"
puts "pin slew limit removed: [join $relaxed {, }]"
