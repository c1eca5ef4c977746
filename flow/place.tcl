# Placement: global, electrical repair, detailed
source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE)]

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# clock gate clones, then scan chains
source $::env(FLOW_DIR)/clone_gates.tcl
source $::env(FLOW_DIR)/stitch.tcl

# The constraints are read again, so that the divided clock is defined on every clone of its gate.
read_sdc $::env(SDC_FILE)

# ties, one for each load
repair_tie_fanout -separation 0.5 [get_lib_pins */$::env(SCAN_TIE)/L]

# port buffers
# buffer_ports passes over inputs held by case analysis, so scan_en gets its buffer by hand.
# OUTPUT_BUFFER names a stronger cell for the output ports. The tile's outputs drive the top's
# wires to the spine, which loaded a BUFx2 with up to 28 fF in full-top-4 and gave a 172 ps slew.
buffer_ports -inputs
if {[info exists ::env(OUTPUT_BUFFER)]} {
  buffer_ports -outputs -buffer_cell $::env(OUTPUT_BUFFER)
} else {
  buffer_ports -outputs
}
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -net [$scan_enable getName] -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_VT) \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# Clock-gate enable tree
# ENABLE_PORT drives every clock gate in the block and arrives late, because the top spends most
# of the period on it. Left to the resizer, its fan-out to 138 gates grew five buffers deep in one
# placement and three in another, and the deep one missed the gates' setup by 22 ps. The gates are
# grouped by location instead, with one buffer at the centre of each group, so every gate is two
# buffers from the pin.
if {[info exists ::env(ENABLE_PORT)]} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $::env(ENABLE_PORT)] getNet]
  set input_buffers [lmap iterm [$port_net getITerms] {$iterm getInst}]
  if {[llength $input_buffers] != 1} {
    error "$::env(ENABLE_PORT) drives [llength $input_buffers] cells, not its one port buffer"
  }
  set enable_net [[[lindex $input_buffers 0] findITerm Y] getNet]
  set sinks {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_xy $iterm]]
    }
  }
  set branch_master [[ord::get_db] findMaster $::env(ENABLE_BUFFER)]
  set index 0
  foreach group [bisect $sinks $::env(ENABLE_FANOUT)] {
    set branch_buffer [odb::dbInst_create $block $branch_master enable_branch_$index]
    set branch_net [odb::dbNet_create $block enable_branch_${index}_net]
    [$branch_buffer findITerm A] connect $enable_net
    [$branch_buffer findITerm Y] connect $branch_net
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $branch_net
      incr sum_x $x
      incr sum_y $y
    }
    $branch_buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $branch_buffer setPlacementStatus PLACED
    incr index
  }
  puts "enable tree: [llength $sinks] loads of $::env(ENABLE_PORT) under $index branch buffers"
}

# electrical repair
# The resizer leaves a net that case analysis holds constant alone, so scan_en is set free here:
# its fanout switches in shift mode and must meet slew there.
# PLACE_SLEW_MARGIN and PLACE_CAP_MARGIN give the top the margins of its global-route repair, so that
# the long nets into the tiles, which the router lengthens, are buffered here while the repair is cheap.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set design_margins {}
if {[info exists ::env(PLACE_SLEW_MARGIN)]} {
  lappend design_margins -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
}
repair_design {*}$design_margins

# setup repair: sizing, buffering and swaps to LVT (SLVT stays out of the libraries)
# scan_en is held again first, or the repair spends itself on shift paths into every SE pin.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)

# cells by kind and threshold voltage
set kinds {}
set flavours {}
set logic 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr kinds macro
    continue
  }
  switch -regexp -- $name {
    {^TAPCELL} { set kind tap }
    {^TIE} { set kind tie }
    {^SDF|^DFF} { set kind flop }
    {^ICG} { set kind "clock gate" }
    {^BUF|^HB} { set kind buffer }
    {^INV} { set kind inverter }
    default { set kind logic }
  }
  dict incr kinds $kind
  if {$kind eq "tap"} {
    continue
  }
  incr logic
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr flavours $flavour
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set handle [open [stage_report place_cells.txt] w]
dict for {kind count} $kinds {
  puts $handle [format "%-12s %7d" $kind $count]
}
puts $handle [format "%-12s %7d  (taps and macros aside)" total $logic]
dict for {flavour count} $flavours {
  puts $handle [format "%-12s %7d  %5.1f %%" "${flavour}VT" $count [expr {100.0 * $count / $logic}]]
}
puts $handle [format "cell area    %9.1f um2" $cell_area]
puts $handle [format "core area    %9.1f um2" $core_area]
close $handle
report_design_area
