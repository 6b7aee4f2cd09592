# ============================================================================
# floorplan.tcl    Macro placement, halos and placement blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

set site_w 0.48
set row_h  3.78

source [file join [file dirname [info script]] plan.tcl]

# ----------------------------------------------------------------------------
# Macros by type
# ----------------------------------------------------------------------------

# Instances of one master in name order, which is bank, group and column
# order for the generate loops of the RTL.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set banks        [macros_of $block RM_IHPSG13_1P_1024x64_c2_bm_bist]
set dictionaries [macros_of $block RM_IHPSG13_1P_256x32_c2_bm_bist]
set fail_logs    [macros_of $block RM_IHPSG13_2P_512x32_c2_bm_bist]

if {[llength $banks] != 4 || [llength $dictionaries] != 8 || [llength $fail_logs] != 3} {
  error "floorplan: expected 4 banks, 8 dictionaries and 3 fail-log macros"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

lassign [macro_size [lindex $banks 0]]        bank_w bank_h
lassign [macro_size [lindex $dictionaries 0]] dict_w dict_h
lassign [macro_size [lindex $fail_logs 0]]    log_w  log_h

# Lower-left corner relative to the core, snapped to sites and rows. A macro
# stacked above another rounds up and one stacked below rounds down, so that
# neighbours that abut never overlap. Returns the corner as placed.
proc put_macro {inst x y orient {rounding up}} {
  global core_x core_y site_w row_h
  set x [expr {ceil($x / $site_w - 1e-6) * $site_w}]
  if {$rounding eq "up"} {
    set y [expr {ceil($y / $row_h - 1e-6) * $row_h}]
  } else {
    set y [expr {floor($y / $row_h + 1e-6) * $row_h}]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  list $x $y
}

# ----------------------------------------------------------------------------
# Band heights
# ----------------------------------------------------------------------------

# From the south edge: lanes, lower dictionaries, group channel, upper
# dictionaries, middle band, bank block and the north strip.
set bank_top [expr {$core_h - $north_strip}]

# ----------------------------------------------------------------------------
# Vector banks
# ----------------------------------------------------------------------------

# Banks 0 and 1 face north into the strip, banks 2 and 3 face south into
# the middle band, back to back in the north-west. The west channel lets
# the strip's nets down to the middle band without the host column.
lassign [put_macro [lindex $banks 2] $west_channel [expr {$bank_top - 2 * $bank_h}] R0 down] bank_x lower_bank_y
put_macro [lindex $banks 3] [expr {$bank_x + $bank_w + $bank_gap}] $lower_bank_y R0
lassign [put_macro [lindex $banks 0] $bank_x [expr {$lower_bank_y + $bank_h}] MX] - upper_bank_y
put_macro [lindex $banks 1] [expr {$bank_x + $bank_w + $bank_gap}] $upper_bank_y MX

# ----------------------------------------------------------------------------
# Fail-log column
# ----------------------------------------------------------------------------

# FAIL0 faces the north strip. FAIL1 and FAIL2 face each other across the
# channel, which opens west into the host column and through the east gap
# down to the middle band.
set log_x [expr {floor(($core_w - $east_gap - $log_w) / $site_w) * $site_w}]

lassign [put_macro [lindex $fail_logs 0] $log_x [expr {$bank_top - $log_h}] MX down] - fail0_y
lassign [put_macro [lindex $fail_logs 1] $log_x [expr {$fail0_y - $log_h}] R0 down] - fail1_y
lassign [put_macro [lindex $fail_logs 2] $log_x [expr {$fail1_y - $log_channel - $log_h}] MX down] - fail2_y

# ----------------------------------------------------------------------------
# Dictionaries
# ----------------------------------------------------------------------------

# Column c holds group 2c in the lower row and 2c+1 in the upper row, both
# with pins down, over lanes 2c and 2c+1.
set column_gap [expr {($core_w - 4 * $dict_w) / 5.0}]

for {set column 0} {$column < 4} {incr column} {
  set x [expr {$column_gap + $column * ($dict_w + $column_gap)}]
  lassign [put_macro [lindex $dictionaries [expr {2 * $column}]] $x $south_band R0] - lower_dict_y
  put_macro [lindex $dictionaries [expr {2 * $column + 1}]] $x [expr {$lower_dict_y + $dict_h + $group_channel}] R0
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Keep-out around every macro, wider on its pin edge, where the pin escapes
# need their own tracks before any cell stands in the way.
proc add_blockage {block x0 y0 x1 y1 {max_density 0}} {
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$max_density > 0} {
    $blockage setMaxDensity $max_density
  }
  return $blockage
}

foreach inst [concat $banks $dictionaries $fail_logs] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $side_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $side_halo}]
  set y0 [expr {[$box yMin] / double($dbu) - $side_halo}]
  set y1 [expr {[$box yMax] / double($dbu) + $side_halo}]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {[$box yMax] / double($dbu) + $pin_halo}]
  } else {
    set y0 [expr {[$box yMin] / double($dbu) - $pin_halo}]
  }
  add_blockage $block $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------

# The fail-log channel, the east gap and the channel between the bank
# columns are sized for routes alone, so no cell stands in them. The west
# channel carries the north strip's nets south, so few cells may stand in it.
set channel_x0 [expr {$core_x + $log_x}]
set channel_y0 [expr {$core_y + $fail2_y + $log_h + $pin_halo}]
set channel_y1 [expr {$core_y + $fail1_y - $pin_halo}]
add_blockage $block $channel_x0 $channel_y0 [expr {$core_x + $core_w}] $channel_y1

add_blockage $block [expr {$core_x + $log_x + $log_w}] [expr {$core_y + $fail2_y}] \
  [expr {$core_x + $core_w}] [expr {$core_y + $fail0_y + $log_h}]

add_blockage $block $core_x [expr {$core_y + $lower_bank_y}] [expr {$core_x + $bank_x - $side_halo}] \
  [expr {$core_y + $upper_bank_y + $bank_h}] $channel_density

add_blockage $block [expr {$core_x + $bank_x + $bank_w}] [expr {$core_y + $lower_bank_y}] \
  [expr {$core_x + $bank_x + $bank_w + $bank_gap}] [expr {$core_y + $upper_bank_y + $bank_h}]
