read_db $::env(IN)
set macro [[ord::get_db_block] findInst u_heap.u_root_bank.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus LOCKED
write_db $::env(OUT)
