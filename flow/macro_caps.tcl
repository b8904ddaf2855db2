# SRAM OUTPUT CAPACITANCE
# The worst load capacitance on an SRAM output pin against the pin's limit, in each scene named (or in the
# session's only one), on the parasitics that the session holds: the estimate at global route, or extraction.
# Every read-data net should be short, since its first load stands in front of the pin (flow/read_capture.tcl).
# The timer's own check report of each net is read back; a line that does not parse stops the run.
proc report_macro_output_caps {label scenes} {
    if {![llength $scenes]} {
        set scenes [list ""]
    }
    foreach scene $scenes {
        set scene_args [expr {$scene eq "" ? {} : [list -scenes $scene]}]
        set worst ""
        set pins 0
        foreach macro [get_cells -filter "is_memory" *] {
            foreach pin [get_pins -quiet [get_full_name $macro]/dout*] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} {
                    continue
                }
                sta::redirect_string_begin
                report_check_types -max_capacitance -verbose -digits 5 -net $net {*}$scene_args
                set text [sta::redirect_string_end]
                if {![regexp -line {^max capacitance\s+([-0-9.]+)\s*$} $text -> limit] ||
                    ![regexp -line {^capacitance\s+([-0-9.]+)\s*$} $text -> load]} {
                    error "sram output capacitance: no capacitance check parsed for [get_full_name $pin]:\n$text"
                }
                incr pins
                set margin [expr {$limit - $load}]
                if {$worst eq "" || $margin < [lindex $worst 0]} {
                    set worst [list $margin [get_full_name $pin] $load $limit]
                }
            }
        }
        if {$worst eq ""} {
            error "sram output capacitance: no SRAM output pin found"
        }
        lassign $worst margin name load limit
        puts [format "sram output capacitance, %s%s: %d pins, worst %s %.2f fF against %.2f fF, margin %.2f fF" \
            $label [expr {$scene eq "" ? "" : ", $scene"}] $pins $name [expr {$load * 1000}] [expr {$limit * 1000}] \
            [expr {$margin * 1000}]]
    }
}
