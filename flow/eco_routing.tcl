# Routing of an ECO repair round (flow/eco.tcl), in an openroad session of its own on the round's placed
# database. Routed in the repair session, the third ECO attempt's first round stopped in detailed routing on
# congested guides (DRT-0352), and lower global-routing adjustments there still left a congested gcell; the same
# placed database, read into a fresh session, gave guides that the detailed router read.
# The session reads the functional constraints and the placement estimate, so that global routing finds
# the critical nets and routes them first: without timing it routed none so (GRT-0300), and in the continued
# release run 1.3b round 1's repair buffers on nets of 450 to 500 um between their pins came out at 0.33 to
# 0.35 pF once routed.
source flow/corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc constraints/rubythroat_func.sdc
source flow/rc_corners.tcl
estimate_parasitics -placement
set out $::env(OUT)
source flow/eco_route.tcl
write_db $out/rubythroat.odb
