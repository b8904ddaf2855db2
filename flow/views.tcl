set kit $::env(KIT)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set channel [open $kit/macros.txt]
set macros [split [string trim [read $channel]] \n]
close $channel

# PHYSICAL VIEWS
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach macro $macros {
    read_lef $kit/$macro.lef
}

# TIMING VIEWS
# Cells at the slow corner, SRAMs by their only (typical) view, which the SDC derates.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros {
    read_liberty $kit/$macro.lib
}

set_thread_count $::env(THREADS)
