# ============================================================================
# check_clock_slew.tcl    Clock tree slew against the SDC's clock limit
# ============================================================================

# Run as: DATABASE=6_final.odb SPEF=6_final.spef MODE=func <layout tool> scripts/check_clock_slew.tcl

source [file join [file dirname [info script]] check_common.tcl]

set mode            $::env(MODE)
set constraints_dir [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "$root/constraints"}]
set mode_sdc        $constraints_dir/pseq_$mode.sdc
require_file $mode_sdc

# ----------------------------------------------------------------------------
# Limits in the constraints
# ----------------------------------------------------------------------------

# Only the files that this mode reads count, the mode's own and those it
# sources from the same folder.
set files   {}
set to_read [list $mode_sdc]
while {[llength $to_read] > 0} {
  set to_read [lassign $to_read path]
  if {$path in $files} continue
  require_file $path
  lappend files $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {- name} [regexp -all -inline -line {^\s*source\s.*?([\w.]+\.sdc)\]?\s*$} $text] {
    if {[file isfile $constraints_dir/$name]} {
      lappend to_read $constraints_dir/$name
    }
  }
}

set limit_lines {}
foreach path $files {
  set channel [open $path]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
      lappend limit_lines [list [file tail $path]:$number [string trim $line]]
    }
  }
  close $channel
}

if {[llength $limit_lines] == 0} {
  puts "note  mode $mode: no set_max_transition -clock_path in [join [lmap path $files {file tail $path}] {, }], so no clock slew target is set"
  verdict "clock slew check, $mode"
}

# Each line is taken apart by hand, so a value or option that cannot be
# read stops the check.
set limits {}
foreach entry $limit_lines {
  lassign $entry place line
  set value ""
  set objects {}
  set words [lrange [regexp -all -inline {\[[^\]]*\]|\{[^\}]*\}|\S+} $line] 1 end]
  foreach word $words {
    if {$word in {-clock_path -data_path -rise -fall}} continue
    if {$value eq "" && [string is double -strict $word]} {
      set value $word
    } elseif {$value ne "" && [string index $word 0] in {[ \{}} {
      lappend objects $word
    } else {
      check 0 "clock slew limit at $place cannot be read: $line"
      verdict "clock slew check, $mode"
    }
  }
  if {$value eq "" || [llength $objects] != 1} {
    check 0 "clock slew limit at $place cannot be read: $line"
    verdict "clock slew check, $mode"
  }
  lappend limits [list $place $value [lindex $objects 0]]
}

# ----------------------------------------------------------------------------
# Extracted layout at both corners
# ----------------------------------------------------------------------------

require_file $::env(DATABASE)
require_file $::env(SPEF)
read_db $::env(DATABASE)

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros       {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set corner_libs [dict create \
  slow [concat $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib [lmap m $macros {string cat $sram_lib/ $m _slow_1p08V_125C.lib}]] \
  fast [concat $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib [lmap m $macros {string cat $sram_lib/ $m _fast_1p32V_m55C.lib}]]]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    require_file $lib
    read_liberty $lib
  }
}

set ::clock_tree_built 1
read_sdc -mode $mode $mode_sdc
dict for {corner libs} $corner_libs {
  define_scene ${mode}_$corner -mode $mode -liberty $libs
}
read_spef $::env(SPEF)

# Tightest limit of each clock
set clock_limit [dict create]
foreach entry $limits {
  lassign $entry place value expression
  set clocks [uplevel #0 [list subst [string trim $expression "{}"]]]
  if {[llength $clocks] == 0} {
    check 0 "clock slew limit at $place names no clock"
    verdict "clock slew check, $mode"
  }
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $clock_limit $name] || $value < [dict get $clock_limit $name]} {
      dict set clock_limit $name $value
    }
  }
}
puts "note  mode $mode limits: [join [lmap {name value} $clock_limit {string cat $name " " $value " ns"}] {, }]"

# ----------------------------------------------------------------------------
# Slew at every pin of the clock network
# ----------------------------------------------------------------------------

set pins {}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects $net] {
    lappend pins $pin
  }
}
check [expr {[llength $pins] > 0}] "mode $mode: [llength $pins] pins on the clock network"

set summaries {}
set over {}
set measured 0
dict for {corner libs} $corner_libs {
  set scene ${mode}_$corner
  set scene_over 0
  set worst_margin 1e9
  set worst_text "none"
  foreach pin $pins {
    set limit ""
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $clock_limit $name] && ($limit eq "" || [dict get $clock_limit $name] < $limit)} {
        set limit [dict get $clock_limit $name]
      }
    }
    if {$limit eq ""} continue

    sta::redirect_string_begin
    report_slews -scenes $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\s+\S+:(\S+)\s+v\s+\S+:(\S+)} $text -> rise fall]
        || ![string is double -strict $rise] || ![string is double -strict $fall]} {
      check 0 "$scene: slew at [get_full_name $pin] cannot be read: [string trim $text]"
      continue
    }
    incr measured
    set slew [expr {max($rise, $fall)}]
    if {$limit - $slew < $worst_margin} {
      set worst_margin [expr {$limit - $slew}]
      set worst_text [format "%s %.3f ns against %.3f ns" [get_full_name $pin] $slew $limit]
    }
    if {$slew > $limit} {
      incr scene_over
      lappend over [format "%s %s %.3f ns" $scene [get_full_name $pin] $slew]
    }
  }
  lappend summaries "$scene $scene_over over, worst $worst_text"
}

check_pending clock_slew [expr {$measured > 0 && [llength $over] == 0}] \
  "mode $mode: [llength $over] clock pin slews over the limit at the two corners"
foreach summary $summaries {
  puts "      $summary"
}
foreach item [lrange $over 0 9] {
  puts "      over: $item"
}

verdict "clock slew check, $mode"
