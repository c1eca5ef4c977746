# Hand-off views of a routed level: abstract LEF and a Liberty timing model, one corner a session
source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)

# The views are written without the port driver, which write_timing_model would count into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# A plain model times every data input at the one slew of the session, and its setup and hold
# constraints are scalars. In run full-top-8 a 181 ps edge at a tile pin made the tile's first
# buffer about 100 ps slower than at zero slew, and flat timing missed setup by 49.9 ps where the
# top saw +1.2 ps. The model is therefore written at each input transition below, and the
# constraints of those runs become tables over the constrained pin's transition.
set design $::env(DESIGN)
set transitions {5 50 100 200 320}
set models {}
foreach transition $transitions {
  set_input_transition $transition [all_inputs -no_clocks]
  set model $::env(OUT_DIR)/${design}_${corner}_$transition.lib
  write_timing_model -library_name ${design}_$corner $model
  set handle [open $model]
  lappend models [read $handle]
  close $handle
  file delete $model
}

# merge the constraints into tables
set scalar {(rise|fall)_constraint\(scalar\) \{\s*values\("([^"]*)"\);\s*\}}
set columns {}
foreach text $models {
  lappend columns [regexp -all -inline $scalar $text]
}
set base [lindex $models 0]
set count [llength [lindex $columns 0]]
foreach column $columns {
  if {[llength $column] != $count || [regsub -all $scalar $base {} stripped] != $count / 3} {
    error "the models of $design at $corner differ in their constraints"
  }
}
set index [join $transitions ", "]
set merged {}
set position 0
set entry 0
foreach match [regexp -all -inline -indices $scalar $base] {
  lassign $match start end
  if {$entry % 3 == 0} {
    set values {}
    foreach column $columns {
      lappend values [lindex $column [expr {$entry + 2}]]
    }
    set edge [lindex [lindex $columns 0] [expr {$entry + 1}]]
    append merged [string range $base $position [expr {$start - 1}]]
    append merged "${edge}_constraint(constraint_template) {\n          index_1(\"$index\");\n          values(\"[join $values {, }]\");\n        }"
    set position [expr {$end + 1}]
  }
  incr entry
}
append merged [string range $base $position end]
if {![regsub {\n([ ]*)lu_table_template\(} $merged "\n\\1lu_table_template(constraint_template) {\n\\1  variable_1 : constrained_pin_transition;\n\\1  index_1(\"$index\");\n\\1}\n\\1lu_table_template(" merged]} {
  error "no table template in the model of $design at $corner"
}
set handle [open $::env(OUT_DIR)/${design}_$corner.lib w]
puts -nonewline $handle $merged
close $handle
puts "$design $corner: [expr {$count / 3}] constraints as tables over $index ps"

# The abstract blocks every routing layer over the whole block.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$design.lef
}
