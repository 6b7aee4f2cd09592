# ============================================================================
# write_def.tcl    Database to DEF for pictures and checks
# ============================================================================

read_db $::env(DATABASE)
write_def $::env(DEF)
