# ============================================================================
# check_views.tcl    Port timing and instance counts for the view check
# ============================================================================

# Run as: STEP=database|flat|model ... <layout tool> scripts/check_views.tcl
# Each step writes one table for scripts/check_views.py, which judges.

set step    $::env(STEP)
set figures $::env(FIGURES)

# The top is assumed to drive every input with this slew and load every
# output with this capacitance. Both lie between two index points of the
# view's tables, so the model is read by interpolation.
set input_slew  0.15
set output_load 0.010

proc require_file {path} {
  if {![file isfile $path]} {
    puts "check_views: missing input $path"
    exit 1
  }
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# Setup and hold of an input count from a change at the port at the clock
# edge at the clock port, as the view's constraint arcs do: data arrival at
# the register, less the clock's arrival at its clock pin, plus or minus the
# register's own check. Clock to output counts from the launching clock edge
# at the clock port. The worst register of each clock edge is kept.
proc port_figures {port clocks} {
  set lines {}
  set object [get_ports $port]

  # Without -add_delay the zero delay replaces every other on the port.
  if {[get_property $object direction] eq "input"} {
    foreach clock $clocks {
      set_input_delay 0.0 -clock $clock $object
      foreach {check delay} {setup max hold min} {
        set worst [dict create]
        foreach path [find_timing_paths -from $object -to [get_clocks $clock] -path_delay $delay \
                        -group_path_count 100000 -endpoint_path_count 1] {
          if {![$path is_check]} continue
          set edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set clock_delay [$path target_clk_delay]
          set arrival     [$path data_arrival_time]
          set margin      [$path margin]
          if {$check eq "setup"} {
            set value [expr {$arrival - $clock_delay + $margin}]
          } else {
            set value [expr {$clock_delay + $margin - $arrival}]
          }
          if {![dict exists $worst $edge] || $value > [dict get $worst $edge]} {
            dict set worst $edge $value
          }
        }
        dict for {edge value} $worst {
          lappend lines [list figure $port $clock $check $edge [ns $value]]
        }
      }
    }
    return $lines
  }

  foreach clock $clocks {
    set_output_delay 0.0 -clock $clock $object
    lassign [[get_clocks $clock] waveform] rise_time fall_time
    foreach {check delay} {late max early min} {
      foreach edge {rise fall} edge_time [list $rise_time $fall_time] {
        set found 0
        foreach path [find_timing_paths -${edge}_from [get_clocks $clock] -to $object -path_delay $delay] {
          # A path from an input port is a feed-through, not clock to output.
          if {![$path is_output_delay] || [get_property [get_property $path startpoint] is_port]} continue
          set value [expr {[$path data_arrival_time] - $edge_time}]
          if {!$found || ($check eq "late" ? $value > $worst : $value < $worst)} {
            set worst $value
          }
          set found 1
        }
        if {$found} {
          lappend lines [list figure $port $clock $check $edge [ns $worst]]
        }
      }
    }
  }
  return $lines
}

proc write_table {path lines} {
  set channel [open $path.new w]
  foreach line $lines {
    puts $channel [join $line \t]
  }
  close $channel
  file rename -force $path.new $path
}

# ----------------------------------------------------------------------------
# Instances of the routed database
# ----------------------------------------------------------------------------

if {$step eq "database"} {
  require_file $::env(DATABASE)
  read_db $::env(DATABASE)

  set lines {}
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    lappend lines [list instance [$inst getName] [$master getName] [$master getType]]
    dict set masters [$master getName] $master
  }

  # Pins of each cell by use, supply pins by name
  dict for {name master} $masters {
    set pins [dict create SIGNAL {} POWER {} GROUND {}]
    foreach mterm [$master getMTerms] {
      set use [$mterm getSigType]
      if {$use ni {POWER GROUND}} {
        set use SIGNAL
      }
      dict lappend pins $use [$mterm getName]
    }
    lappend lines [list master $name [llength [dict get $pins SIGNAL]] \
                     [dict get $pins POWER] [dict get $pins GROUND]]
  }
  write_table $figures $lines
  exit 0
}

# ----------------------------------------------------------------------------
# Flat timing of the routed block
# ----------------------------------------------------------------------------

if {$step eq "flat"} {
  foreach library $::env(LIBERTY) {
    require_file $library
    read_liberty $library
  }
  require_file $::env(DATABASE)
  require_file $::env(SPEF)
  require_file $::env(SDC)
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)

  # The view was written from these constraints, derates and case analysis
  # included, so the block is timed here as it was characterized.
  set ::clock_tree_built 1
  source $::env(SDC)

  set_input_transition $input_slew [all_inputs]
  set_load $output_load [all_outputs]

  set lines {}
  set clocks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    lassign [$clock waveform] rise_time fall_time
    lappend lines [list clock $name [ns [$clock period]] [ns $rise_time] [ns $fall_time] [get_name [$clock sources]]]
  }

  foreach port $::env(PORTS) {
    if {[llength [get_ports -quiet $port]] != 1} {
      puts "check_views: no port $port in $::env(DATABASE)"
      exit 1
    }
    set found [port_figures $port $clocks]
    lappend lines [list port $port [get_property [get_ports $port] direction] [llength $found]]
    lappend lines {*}$found
  }
  write_table $figures $lines
  exit 0
}

# ----------------------------------------------------------------------------
# The timing view inside a top of its own
# ----------------------------------------------------------------------------

if {$step ne "model"} {
  puts "check_views: unknown step $step"
  exit 1
}

foreach path [list $::env(TECH_LEF) $::env(ABSTRACT) $::env(LIBRARY) $::env(FLAT)] {
  require_file $path
}
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)
read_liberty $::env(LIBRARY)

# The top holds one instance of the block and nothing else, with each port
# wired straight to a top port of the same name, so no wire adds delay.
set cell [get_lib_cells -quiet */pseq]
if {[llength $cell] != 1} {
  puts "check_views: no cell pseq in $::env(LIBRARY)"
  exit 1
}
set buses      [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}

set wrapper [file rootname $figures]_top.v
set channel [open $wrapper w]
puts $channel "module pseq_top ([join [dict keys $buses] {, }]);"
dict for {name indices} $buses {
  set range ""
  if {[llength $indices] > 0} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  pseq block ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design pseq_top

# Clocks as the flat run found them, on the block's own clock pins
set channel [open $::env(FLAT)]
set flat_lines [split [string trim [read $channel]] \n]
close $channel

set clocks {}
set ports {}
foreach line $flat_lines {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    clock {
      lassign $fields - name period rise_time fall_time source
      create_clock -name $name -period $period -waveform [list $rise_time $fall_time] [get_ports $source]
      lappend clocks $name
    }
    port {
      lappend ports [lindex $fields 1]
    }
  }
}
if {[llength $clocks] == 0 || [llength $ports] == 0} {
  puts "check_views: no clocks or ports in $::env(FLAT)"
  exit 1
}
set_propagated_clock [all_clocks]

# The top times the view with the same 5% derates as the block. They scale
# the view's delay arcs, while its setup and hold arcs already hold the
# block's derates and are left as they are.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_input_transition $input_slew [all_inputs]
set_load $output_load [all_outputs]

set lines {}
foreach port $ports {
  set pins [get_pins -quiet -of_objects [get_nets -quiet $port]]
  if {[llength $pins] != 1 || [get_full_name $pins] ne "block/$port"} {
    puts "check_views: top port $port does not reach block pin $port"
    exit 1
  }
  set found [port_figures $port $clocks]
  lappend lines [list port $port [get_property [get_ports $port] direction] [llength $found]]
  lappend lines {*}$found
}
write_table $figures $lines
