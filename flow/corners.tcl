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
# Repair after the clock tree sees the slow and the fast corner at once. The SRAMs have a typical view only,
# which both corners read and the SDC derates.
define_corners slow fast
read_liberty -corner slow $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach macro $macros {
    read_liberty -corner slow $kit/$macro.lib
    read_liberty -corner fast $kit/$macro.lib
}

set_thread_count $::env(THREADS)
