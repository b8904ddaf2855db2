source flow/views.tcl
read_db $::env(IN)
set out $::env(OUT)
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# CORE GRID
# Supply enters only at the west ends of the met5 straps and at the north and south ends of the met4 straps,
# since the neuron block abuts the east edge. A distributed load I fed from one end of a strap of length L
# drops I * R / 2, with R = 0.0285 ohm/sq * L / W. For 3% of 1.8 V at 23 mA per rail (ten SRAMs at 3 mW and
# 12 mW of cells) over L = 3,150 um, met5 needs W >= 0.023 * 0.0285 * 3150 / (2 * 0.054) = 19 um per net.
# Straps of 3.2 um every 120 um give about 13 per net, 41 um, so met5 drops about 1.4% and leaves the rest
# of the 3% to met4, the rails and the vias.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 50.0 -offset 25.0 -spacing 23.4 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 120.0 -offset 60.0 -spacing 56.8 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# met5 straps cross each SRAM and reach its met4 vccd1 and vssd1 pins by via4.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {5.0 5.0 5.0 5.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# FEED PINS
# pdngen pins every met5 strap end, the east ones too. They are replaced by pins at the strap ends on the west
# edge (met5) and the north and south edges (met4), and a list of the same points for the IR check's sources.
set die [$block getDieArea]
set feeds [open $out/feeds.txt w]
foreach name {vccd1 vssd1} {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "met5" && [$box xMin] == [$die xMin]} {
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [expr {[$box xMin] + 3200}] [$box yMax]
                $pin setPlacementStatus FIRM
                puts $feeds "$name met5 [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
            }
            if {$layer eq "met4" && ([$box yMin] == [$die yMin] || [$box yMax] == [$die yMax])} {
                set pin [odb::dbBPin_create $term]
                set bottom [expr {[$box yMin] == [$die yMin]}]
                set y0 [expr {$bottom ? [$box yMin] : [$box yMax] - 1600}]
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] $y0 [$box xMax] [expr {$y0 + 1600}]
                $pin setPlacementStatus FIRM
                set y [expr {$bottom ? [$box yMin] : [$box yMax]}]
                puts $feeds "$name met4 [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns $y]"
            }
        }
    }
}
close $feeds

check_power_grid -net vccd1
check_power_grid -net vssd1

write_db $out/rubythroat.odb
