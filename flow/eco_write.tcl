# Final database, DEF, netlist and SPEF after the ECO stage
source $::env(FLOW_DIR)/load.tcl

# The list names the routed database to start from and the threshold-voltage swaps to apply.
set handle [open $::env(OUT_DIR)/eco_swaps.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {![regexp {^database (\S+)$} [lindex $lines 0] -> database]} {
  error "eco_swaps.txt does not start with the database to use"
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The database escapes the brackets and the hierarchy separator in a name and the timer does not,
# so both are compared without backslashes.
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set swaps 0
foreach line [lrange $lines 1 end] {
  if {![regexp {^swap (\S+) (\S+)$} $line -> name master]} {
    error "unparsed line in eco_swaps.txt: $line"
  }
  set key [string map {\\ {}} $name]
  set cell [[ord::get_db] findMaster $master]
  if {![dict exists $instances $key] || $cell eq "NULL"} {
    error "eco_swaps.txt names $name as $master, which the database does not hold"
  }
  [dict get $instances $key] swapMaster $cell
  incr swaps
}
puts "$swaps cells swapped on $database"
check_placement -verbose

# The route stage's keep-out strips beside the macros guide the router and are no layout, so the
# hand-off database goes without them.
set keepouts [$block getObstructions]
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
puts "[llength $keepouts] routing keep-outs removed"

# Written before the extraction, which drops the router's patches.
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/$::env(DESIGN).spef
