set channel [open $::env(IN)]
set statements [split [read $channel] ";"]
close $channel

# Loads of each net: SCD pins and the inputs of buffers that repair may have put in the chain.
set loads [dict create]
set buffer_output [dict create]
set index 0
foreach statement $statements {
    set cell ""
    regexp {^\s*(\S+)} $statement -> cell
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $statement] {
        dict set pins $pin $net
    }
    if {[dict exists $pins SCD]} {
        dict lappend loads [dict get $pins SCD] [list flop $index]
    }
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $cell] && [dict exists $pins A]} {
        dict lappend loads [dict get $pins A] [list buffer $index]
        dict set buffer_output $index [dict get $pins X]
    }
    dict set instance_pins $index $pins
    incr index
}

proc next_flop {start} {
    set nets [list $start]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {![dict exists $::loads $net]} {
            continue
        }
        foreach load [dict get $::loads $net] {
            lassign $load kind index
            if {$kind eq "buffer"} {
                lappend nets [dict get $::buffer_output $index]
            } else {
                lappend found $index
            }
        }
    }
    if {[llength $found] != 1} {
        error "$start reaches [llength $found] SCD pins"
    }
    return [lindex $found 0]
}

# CHAIN 3 WITHOUT ITS FIRST FLOP
# The second flop's SCD moves to the first flop's SCD net.
set first [next_flop "scan_in\[3\]"]
set second [next_flop [dict get $instance_pins $first Q]]
set first_input [dict get $instance_pins $first SCD]
regsub {\.SCD\([^()]*\)} [lindex $statements $second] ".SCD([string map {\\ \\\\ & \\&} $first_input])" edited
lset statements $second $edited

set channel [open $::env(OUT) w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "chain 3 skips the flop with Q [dict get $instance_pins $first Q]"
