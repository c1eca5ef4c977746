# Libraries and views for one corner, shared by every OpenROAD stage
set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# The kit's Liberty has timing groups on output pins, which the timer ignores.
suppress_message STA 1212

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib $::env(LIB_FILES_$corner) {
  read_liberty $lib
}

proc stage_report {name} {
  return "$::env(OUT_DIR)/reports/$name"
}
