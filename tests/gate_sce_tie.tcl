# ============================================================================
# gate_sce_tie.tcl    Netlist copy with one clock gate's SCE tied low
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Gate cell
#
# GATE names a clock gate wrapper (u_expect_align.g_entry[0].u_gate) or its
# cell. Without it the first gate cell in name order is taken. The database
# escapes brackets, so names are compared without the backslashes.
set gate_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict set gate_cells [string map {\\ ""} [$inst getName]] $inst
  }
}
if {[dict size $gate_cells] == 0} {
  error "gate_sce_tie: no sg13g2_slgcp_1 cell in $::env(DATABASE)"
}
set first [lindex [lsort -dictionary [dict keys $gate_cells]] 0]

set name [expr {[info exists ::env(GATE)] ? $::env(GATE) : ""}]
if {$name eq ""} {
  set name $first
} elseif {![dict exists $gate_cells $name]} {
  append name ".u_cell"
}
if {![dict exists $gate_cells $name]} {
  error "gate_sce_tie: no clock gate cell named $::env(GATE), the first is $first"
}
set gate [dict get $gate_cells $name]

# Flops behind the gate
#
# The gated clock is followed through the clock tree buffers, inverters and
# the delay cells that pad early leaves (Purus-PSEQ Specification, section
# 7.2) to the clock pins that it reaches. Any other cell on the way stops the
# script, because the flops behind it would not be listed.
set flops {}
set queue [list [[$gate findITerm GCLK] getNet]]
set visited [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master] ||
        [string match {sg13g2_dlygate*} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } elseif {$pin eq "CLK" && [string match {sg13g2_*df*} $master]} {
      lappend flops [string map {\\ ""} [$inst getName]]
    } else {
      error "gate_sce_tie: $master [$inst getName] pin $pin on the gated clock of $name"
    }
  }
}
if {[llength $flops] == 0} {
  error "gate_sce_tie: no flop behind $name"
}

set output [open $::env(FLOPS) w]
puts $output "# $name"
foreach flop [lsort -dictionary $flops] {
  puts $output $flop
}
close $output
puts "gate_sce_tie: $name drives [llength $flops] flops"

# Tie SCE low
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_master gate_check_sce_tie]
set tie_net [odb::dbNet_create $block gate_check_sce_low]
[$tie findITerm L_LO] connect $tie_net
set sce [$gate findITerm SCE]
puts "gate_sce_tie: SCE of $name moved from [[$sce getNet] getName] to [$tie_net getName]"
$sce disconnect
$sce connect $tie_net

write_verilog $::env(NETLIST)
