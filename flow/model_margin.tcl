# TIMING MODEL MARGINS
# Compares the port figures of the block and of its Liberty model at one corner, as flow/model_ports.tcl writes
# them (zero budgets, the block's SDC with its derates and clock uncertainty), and makes the model no more
# optimistic than the block.
#
#   tclsh flow/model_margin.tcl pad BLOCK_TABLE MODEL_TABLE RAW_LIB OUT_LIB
#   tclsh flow/model_margin.tcl check BLOCK_TABLE MODEL_TABLE
#
# pad: OpenSTA's model writer leaves the SDC's derates out of the setup and hold arcs, so an input's arcs are
# raised by what the model's slack exceeds the block's, for each transition at the port, plus 1 ps. An
# output's clock-to-output table of a transition moves up by what its latest arrival falls short of the
# block's (divided by the late derate, which the chip applies to the model's arc), plus 0.1 ps. Prints the
# margin that each port and transition gets.
# One table serves an arc's latest and earliest arrival, and the chip's derates set their spread, which with
# the clock slews of flow/timing_model.tcl comes out equal to the block's within 0.01 ps: an output's earliest
# arrival therefore follows its latest, and may end up later than the block's by the margin that the latest
# needed. check allows that by at most EARLIEST_ALLOWANCE (0.5 ps) and counts where it is used.
# check: fails (exit 1) on any port and transition where the model is more optimistic than the block (an
# output's earliest arrival beyond the allowance), or where the block has a figure and the model none. A table line that does not parse stops the run.

set late_derate 1.05
set early_derate 0.95
set input_guard 0.001
set output_guard 0.0001
set earliest_allowance 0.0005

proc read_table {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set rows {}
    foreach line $lines {
        if {[string trim $line] eq "" || [string match #* $line] || [string match "clock *" $line]} {
            continue
        }
        if {[llength $line] != 8 || [lindex $line 2] ni {in out}} {
            error "$file: line not understood: $line"
        }
        foreach value [lrange $line 3 6] {
            if {$value ne "-" && ![string is double -strict $value]} {
                error "$file: not a number in: $line"
            }
        }
        dict set rows [lindex $line 0] $line
    }
    if {![dict size $rows]} {
        error "$file: no port"
    }
    return $rows
}

# For each port and transition: the amount by which the model is more optimistic than the block (positive)
# or more pessimistic (negative), and which figure. Inputs: slack, setup and hold. Outputs: latest arrival
# (the model's earlier than the block's is optimistic) and earliest arrival (later is optimistic).
proc compare {block model} {
    set result {}
    dict for {port line} $block {
        if {![dict exists $model $port]} {
            error "port $port is in the block's table and not in the model's"
        }
        set other [dict get $model $port]
        lassign $line - interface direction
        set figures [expr {$direction eq "in" ? {setup_rise setup_fall hold_rise hold_fall} :
            {latest_rise latest_fall earliest_rise earliest_fall}}]
        foreach figure $figures block_value [lrange $line 3 6] model_value [lrange $other 3 6] {
            if {$block_value eq "-"} {
                continue
            }
            if {$model_value eq "-"} {
                lappend result [list $port $interface $figure missing $block_value -]
                continue
            }
            set excess [expr {[string match latest* $figure] ? $block_value - $model_value : $model_value - $block_value}]
            lappend result [list $port $interface $figure $excess $block_value $model_value]
        }
    }
    return $result
}

lassign $argv command block_file model_file raw_lib out_lib
if {$command ni {pad check} || ($command eq "pad" && [llength $argv] != 5) || ($command eq "check" && [llength $argv] != 3)} {
    puts stderr "usage: model_margin.tcl pad BLOCK_TABLE MODEL_TABLE RAW_LIB OUT_LIB | check BLOCK_TABLE MODEL_TABLE"
    exit 2
}
set block [read_table $block_file]
set model [read_table $model_file]
set comparison [compare $block $model]

if {$command eq "check"} {
    set worse 0
    set allowed 0
    set worst {}
    foreach entry $comparison {
        lassign $entry port interface figure excess
        if {$excess eq "missing"} {
            puts "FAIL $port $figure: the block has the figure, the model none"
            incr worse
            continue
        }
        if {[string match earliest* $figure] && $excess > 0 && $excess <= $earliest_allowance} {
            incr allowed
        } elseif {$excess > 0} {
            puts [format "FAIL %s %s: model %.4f ns more optimistic than the block (block %s, model %s)" $port $figure \
                $excess [lindex $entry 4] [lindex $entry 5]]
            incr worse
        }
        set key "$interface [regsub {_(rise|fall)$} $figure {}]"
        if {![dict exists $worst $key] || $excess > [dict get $worst $key]} {
            dict set worst $key $excess
        }
    }
    puts "interface figure: least pessimism of the model against the block (ns)"
    dict for {key excess} $worst {
        puts [format "  %-22s %.4f" $key [expr {-$excess}]]
    }
    if {$worse} {
        puts "FAIL model more optimistic than the block in $worse figures"
        exit 1
    }
    puts [format "earliest output arrivals later than the block's, within the %.1f ps allowance: %d" \
        [expr {$earliest_allowance * 1000}] $allowed]
    puts "PASS model no more optimistic than the block: [llength $comparison] figures of [dict size $block] ports"
    exit 0
}

# PAD
# Margins by pin, timing type and table. An output's table of one transition moves up until its latest arrival
# is no earlier than the block's, with 0.1 ps to spare, or down (below) where its earliest is the later.
set margins {}
set outputs {}
foreach entry $comparison {
    lassign $entry port interface figure excess
    if {$excess eq "missing"} {
        error "$port $figure: the model has no arc to pad"
    }
    lassign [split $figure _] kind transition
    switch $kind {
        setup - hold {
            if {$excess > -$input_guard} {
                dict set margins $port $kind ${transition}_constraint [expr {$excess + $input_guard}]
            }
        }
        latest {
            dict set outputs "$port $transition" lower [expr {$excess / $late_derate}]
        }
        earliest {
            dict set outputs "$port $transition" upper [expr {-$excess / $early_derate}]
        }
    }
}
# An output whose earliest arrival comes later than the block's while its latest has room moves down, as far
# as the earliest needs and the latest allows with its 0.1 ps guard: the views of trial B (eco_trials_1_1)
# stopped on reg_ack at ss, whose unpadded model read 0.7 ps later than the block at the earliest and 0.7 ps
# later at the latest, and which the pad step had left as it was.
dict for {key bounds} $outputs {
    lassign $key port transition
    if {![dict exists $bounds lower]} {
        continue
    }
    set lower [dict get $bounds lower]
    if {$lower > -$output_guard} {
        dict set margins $port delay cell_$transition [expr {$lower + $output_guard}]
    } elseif {[dict exists $bounds upper] && [dict get $bounds upper] < 0} {
        set margin [expr {max([dict get $bounds upper], $lower + $output_guard)}]
        if {$margin < 0} {
            dict set margins $port delay cell_$transition $margin
        }
    }
}

set channel [open $raw_lib]
set lines [split [read $channel] \n]
close $channel
set pin ""
set type ""
set table ""
set applied {}
set out {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
        set pin $name
        set type ""
        set table ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> timing_type]} {
        set type [expr {[string match setup_* $timing_type] ? "setup" :
            [string match hold_* $timing_type] ? "hold" :
            [string match *_edge $timing_type] ? "delay" : ""}]
        set table ""
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> group]} {
        set table $group
    } elseif {[regexp {^(\s*values\()(.*)(\);\s*)$} $line -> head body tail] && $type ne "" &&
        [dict exists $margins $pin $type $table]} {
        set margin [dict get $margins $pin $type $table]
        set rows {}
        foreach row [regexp -all -inline {"[^"]*"} $body] {
            set values {}
            foreach value [split [string trim $row \"] ,] {
                lappend values [format %.5f [expr {[string trim $value] + $margin}]]
            }
            lappend rows "\"[join $values ,]\""
        }
        if {![llength $rows]} {
            error "$raw_lib: values not understood: $line"
        }
        set line "$head[join $rows ,]$tail"
        dict set applied "$pin $type $table" 1
    } elseif {[regexp {^\s*values\(} $line] && $type ne "" && [dict exists $margins $pin $type $table]} {
        error "$raw_lib: a table of $pin spans lines: $line"
    }
    lappend out $line
}
dict for {port kinds} $margins {
    dict for {kind tables} $kinds {
        dict for {table margin} $tables {
            if {![dict exists $applied "$port $kind $table"]} {
                error "$raw_lib: no $kind table $table on pin $port to pad"
            }
            puts [format "margin %s %s %s %+.4f" $port $kind $table $margin]
        }
    }
}
set channel [open $out_lib w]
puts -nonewline $channel [join $out \n]
close $channel
puts "padded [dict size $applied] tables of [dict size $margins] ports into $out_lib"
