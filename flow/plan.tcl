# ============================================================================
# plan.tcl    Band heights and channel widths of the floorplan
# ============================================================================

# Heights from the south edge and widths from the west edge, in um. The
# widths of the channels are derived in the specification, section 9.1.
set south_band     330.0
set group_channel  150.0
set north_strip    120.0
set west_channel    58.0
set log_channel    121.0
set east_gap        40.0

# Macro keep-outs, wider on the pin edge
set pin_halo  12.0
set side_halo  4.0

# Channel between the bank columns for the strip's nets that run south near
# the middle of the block. A gap of 3.84 um, kept only for the n-well spacing,
# drew 12 of them and overflowed along the whole bank height.
set bank_gap 60.0

# Cells allowed in a channel that carries routes past macros, in percent
set channel_density 30
