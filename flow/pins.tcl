# ============================================================================
# pins.tcl    Port placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_w  [expr {[$die dx] / double($dbu)}]
set die_h  [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# North and south pins sit on Metal2 tracks, east and west ones on Metal3.
set x_pitch 0.48
set y_pitch 0.42

source [file join [file dirname [info script]] plan.tcl]

proc on_track {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc put_pin {name layer x y} {
  if {$layer eq "Metal2"} {
    set size {0.20 0.80}
  } else {
    set size {0.80 0.20}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# South: pin electronics
# ----------------------------------------------------------------------------

# Each tester pin owns four vector bits and two compare bits, which stand
# together in pin order with pin 0 at the west end.
set south_pins {}
for {set pin 0} {$pin < 64} {incr pin} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend south_pins "pe_vector\[[expr {4 * $pin + $bit}]\]"
  }
  for {set bit 0} {$bit < 2} {incr bit} {
    lappend south_pins "pe_compare\[[expr {2 * $pin + $bit}]\]"
  }
}

set south_pitch [expr {($die_w - 2 * $core_x) / [llength $south_pins]}]
set index 0
foreach name $south_pins {
  set x [on_track [expr {$core_x + ($index + 0.5) * $south_pitch}] $x_pitch]
  put_pin $name Metal2 $x 0.0
  incr index
}

# ----------------------------------------------------------------------------
# West and east: edge-placement bus
# ----------------------------------------------------------------------------

# Both ends sit at the height of the middle band, bit 0 lowest and each bit
# level with its partner, below the fail-log column on the east edge.
set edge_base  [expr {$core_y + 710.0}]
set edge_pitch 0.84

for {set bit 0} {$bit < 160} {incr bit} {
  set y [on_track [expr {$edge_base + $bit * $edge_pitch}] $y_pitch]
  put_pin "tg_edge_in\[$bit\]"  Metal3 0.0    $y
  put_pin "tg_edge_out\[$bit\]" Metal3 $die_w $y
}

# ----------------------------------------------------------------------------
# North: host link, test access, scan, clocks and resets
# ----------------------------------------------------------------------------

# The pins stand over the host column, between the bank block and the
# fail-log column, with the clocks and resets in the middle.
set north_pins {host_rx_valid host_rx_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend north_pins "host_rx_data\[$bit\]"
}
lappend north_pins pat_clk pat_rst_n host_clk host_rst_n
lappend north_pins tck trst_n tap_tms tap_tdi tap_tdo scan_en
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend north_pins host_tx_valid host_tx_ready
for {set bit 0} {$bit < 64} {incr bit} {
  lappend north_pins "host_tx_data\[$bit\]"
}

# The macros are placed later in the floorplan, so their edges follow from
# the masters' sizes and the core.
proc master_width {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set core_w    [expr {[$core dx] / double($dbu)}]
set bank_edge [expr {$core_x + $west_channel + 2 * [master_width RM_IHPSG13_1P_1024x64_c2_bm_bist] + $bank_gap}]
set log_edge  [expr {$core_x + $core_w - $east_gap - [master_width RM_IHPSG13_2P_512x32_c2_bm_bist]}]

set north_pitch 2.40
set north_span  [expr {([llength $north_pins] - 1) * $north_pitch}]
set north_start [expr {($bank_edge + $log_edge - $north_span) / 2.0}]

set index 0
foreach name $north_pins {
  set x [on_track [expr {$north_start + $index * $north_pitch}] $x_pitch]
  put_pin $name Metal2 $x $die_h
  incr index
}
