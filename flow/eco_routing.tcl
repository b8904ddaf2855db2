# Routing of an ECO repair round (flow/eco.tcl), in an openroad session of its own on the round's placed
# database. Routed in the repair session, the third ECO attempt's first round stopped in detailed routing on
# congested guides (DRT-0352), and lower global-routing adjustments there still left a congested gcell; the same
# placed database, read into a fresh session, gave guides that the detailed router read.
read_db $::env(IN)
set out $::env(OUT)
set_thread_count $::env(THREADS)
source flow/eco_route.tcl
write_db $out/rubythroat.odb
