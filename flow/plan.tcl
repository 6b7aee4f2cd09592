# ============================================================================
# plan.tcl    Band heights and channel widths of the floorplan
# ============================================================================

# Heights from the south edge and widths from the west edge, in um. The
# widths of the channels are derived in the specification, section 9.1.
set south_band     330.0
set group_channel  150.0
set north_strip    120.0
set west_channel    70.0
set log_channel    121.0
set east_gap        40.0

# Macro keep-outs, wider on the pin edge
set pin_halo  12.0
set side_halo  4.0

# Gap between the bank columns. Abutted, the banks' n-wells and buried
# n-layers stood 1.66 and 0.32 um apart at the joint, under the kit's 1.8 and
# 3.2 um between regions of different nets.
set bank_gap 3.84

# Cells allowed in a channel that carries routes past macros, in percent
set channel_density 30
