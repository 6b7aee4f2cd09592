# ============================================================================
# change.tcl    Refused change: a design pin onto an existing net
# ============================================================================

connect {u_host_link.host_tx_data[0]$_DFFE_PN0P_} D host_tx_valid
