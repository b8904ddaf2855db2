set kit $::env(KIT)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set channel [open $kit/macros.txt]
set macros [split [string trim [read $channel]] \n]
close $channel

# ONE CORNER
# A session holds one corner, as sign-off times them.
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach macro $macros {
    read_lef $kit/$macro.lef
}
switch $corner {
    slow { read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib }
    fast { read_liberty $cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib }
    typical { read_liberty $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib }
    default { error "unknown corner $corner" }
}
foreach macro $macros {
    read_liberty $kit/$macro.lib
}
set_thread_count $::env(THREADS)

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/rubythroat_$mode.sdc
read_spef $::env(SPEF)

# REPORTS
set prefix $out/${mode}_$corner
puts "mode $mode, corner $corner"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
source flow/macro_caps.tcl
report_macro_output_caps "extracted, $corner" {}
report_clock_skew

# SCAN ENABLE
# The shift mode holds scan_en by case analysis, so sign-off does not time its change at a capture step. This
# report frees it at the shift period with its 10 ns budget against each clock, each flop and gate against its
# own clock (the other clock's delay would be a crossing that the 13.333 ns bound of the crossings cannot meet:
# the buffer tree of scan_en is about 29 ns deep at ss), and prints the worst path into the SCE pins of the
# scan flops and of the clock gates. It is a report, not a check.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set core [at_mean_arrival core_clk]
    set register [at_mean_arrival reg_clk]
    set_input_delay {*}$core -max 10.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
    set_input_delay {*}$register -max 10.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$register -min 0.0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
    foreach {kind pattern} {flops sky130_fd_sc_hd__sdf* gates sky130_fd_sc_hd__sdlclkp*} {
        set pins [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern"] -filter "lib_pin_name == SCE"]
        if {![llength $pins]} {
            error "timing: no SCE pins on the scan $kind"
        }
        foreach side {max min} {
            set file ${prefix}_scan_en_${kind}_$side.rpt
            report_checks -from [get_ports scan_en] -to $pins -path_delay $side -format full_clock_expanded > $file
            set channel [open $file]
            set text [read $channel]
            close $channel
            if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival]
                || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
                error "timing: no scan_en path to the scan $kind in $file"
            }
            puts [format "scan_en to %d %s, %s: arrival %.3f ns, slack %.3f ns" [llength $pins] $kind $side $arrival $slack]
        }
    }
}
