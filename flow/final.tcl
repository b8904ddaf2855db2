source flow/views.tcl
read_db $::env(IN)
set out $::env(OUT)

# VIEWS
# The database and the DEF come first, since extraction drops the router's patches.
write_db $out/rubythroat.odb
write_def $out/rubythroat.def
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_WELLTAP CORE_SPACER} || [string match *__decap_* [$cell getName]]
            || [string match *__fill_* [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $out/rubythroat.v

# PARASITICS
# The same rules that sign-off extracts with: max for the slow corner, min for the fast one and nominal for
# the typical corner's power.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rule} {slow max fast min typical nom} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rule.calibre
    write_spef $out/rubythroat_$corner.spef
}
