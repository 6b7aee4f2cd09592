# ============================================================================
# handoff_sdc.tcl    Mode constraints flattened on the routed block
# ============================================================================

# All three corners are loaded, so that each port budget refers to the
# register whose clock arrival lies nearest the mean at every corner.
set corners [dict keys $::env(CORNER_LIBERTY)]
define_corners {*}$corners
dict for {corner libraries} $::env(CORNER_LIBERTY) {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DATABASE)
dict for {corner spef} $::env(CORNER_SPEF) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source $::env(MODE_SDC)

write_sdc -digits 6 $::env(FLAT_SDC)

# The writer ties each driving cell to the first corner's library, which a
# session at another corner does not hold. The library is dropped, so that
# the cell is taken from the corner in use.
set file [open $::env(FLAT_SDC) r]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

# The speed grade is named ahead of the constraints, because shift keeps its
# own clock periods and differs between the grades only in its bounds.
if {![regsub -line {^current_design } $text "# speed grade: pattern period $grade_period ns\n&" text]} {
  error "handoff_sdc: no current_design in $::env(FLAT_SDC)"
}
set file [open $::env(FLAT_SDC) w]
puts -nonewline $file $text
close $file
