# Top floorplan: two rows of eight tiles around a spine that holds the twelve memories
source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(OUT_DIR)/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tiles and memories by query
set tiles {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sre_tile" && [regexp {u_tile_(\d+)$} [$inst getName] -> lane]} {
    dict set tiles $lane $inst
  } elseif {[$master getName] eq "fakeram7_64x256" && [regexp {(u_\w+)\\?/u_ram$} [$inst getName] -> wrapper]} {
    dict set memories $wrapper $inst
  }
}
if {[dict size $tiles] != 16 || [dict size $memories] != 12} {
  error "found [dict size $tiles] tiles and [dict size $memories] memories"
}

# Block origins are snapped to a grid that the rows, the sites and the M3 to M5 tracks share,
# so that mirrored tiles keep their pins on track.
set grid_x 0.432
set grid_y 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# outline from the tile size: 10 um channels, spine between the rows
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
# The column pitch is rounded down to the grid, so no channel is wider than the limit.
set column_pitch [expr {floor(($tile_width + $::env(CHANNEL)) / $grid_x + 1e-6) * $grid_x}]
set channel [expr {$column_pitch - $tile_width}]
set spine $::env(SPINE_HEIGHT)
set die_width [snap [expr {8 * $column_pitch + $channel}] $grid_x]
# Rows from the south: gap, south tiles, gap, spine, gap, north tiles, and a gap at least as wide
# as the first above them.
set south_row [snap $::env(CHANNEL) $grid_y]
set spine_bottom [snap [expr {$south_row + $tile_height + $::env(CHANNEL)}] $grid_y]
set spine_top [snap [expr {$spine_bottom + $spine}] $grid_y]
set north_row [snap [expr {$spine_top + $::env(CHANNEL)}] $grid_y]
set die_height [expr {ceil(($north_row + $tile_height + $south_row) / $grid_y - 1e-6) * $grid_y}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl


# North row holds lanes 0 to 7 west to east, pins facing south. The south row holds lanes 15
# to 8 west to east, mirrored about the x axis so that its pins face north.
set column_x {}
for {set column 0} {$column < 8} {incr column} {
  lappend column_x [snap [expr {$channel + $column * $column_pitch}] $grid_x]
}
dict for {lane inst} $tiles {
  if {$lane < 8} {
    set x [lindex $column_x $lane]
    set y $north_row
    set orientation R0
  } else {
    set x [lindex $column_x [expr {15 - $lane}]]
    set y $south_row
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Memories in one row along the spine, west half, centre, east half. Each pair faces its
# pins (the macro's west edge) across a gap that holds its logic. The two kernel memories'
# 400 read-data nets all end on registers in the logic bands. With both memories upright they
# all left the gap by its south mouth, and the corner of u_ker_lo there held a third of the
# top's global-route overflow and the last violations of the detailed routes of release-3 and
# release-4. With u_ker_lo upside down (FLIP_MEMORIES), each memory's read data leaves the gap
# by its own mouth.
set order {u_cov_even_w u_cov_odd_w u_str_even_w u_str_odd_w u_cls_even u_cls_odd
  u_ker_lo u_ker_hi u_cov_even_e u_cov_odd_e u_str_even_e u_str_odd_e}
set memory_master [[dict get $memories u_ker_lo] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set pair_pitch [expr {($die_width - 2 * $margin) / 6}]
set gap $::env(MEMORY_GAP)
if {2 * $memory_width + $gap > $pair_pitch} {
  error [format "memory pairs need %.2f um each, the tiles leave %.2f" [expr {2 * $memory_width + $gap}] $pair_pitch]
}
set memory_y [snap [expr {($spine_bottom + $spine_top - $memory_height) / 2}] 0.27]
set index 0
foreach wrapper $order {
  set pair [expr {$index / 2}]
  set centre [expr {$margin + ($pair + 0.5) * $pair_pitch}]
  if {$index % 2 == 0} {
    set x [snap [expr {$centre - $gap / 2.0 - $memory_width}] $grid_x]
    set orientation MY
  } else {
    set x [snap [expr {$centre + $gap / 2.0}] $grid_x]
    set orientation R0
  }
  # A memory named in FLIP_MEMORIES is also turned upside down (R180 for MY, MX for R0), so that
  # its read-data pins, the lowest quarter of its pin edge, come to the top of the gap.
  if {[info exists ::env(FLIP_MEMORIES)] && $wrapper in $::env(FLIP_MEMORIES)} {
    set orientation [dict get {MY R180 R0 MX} $orientation]
  }
  place_macro -macro_name [[dict get $memories $wrapper] getName] -location [list $x $memory_y] -orientation $orientation
  incr index
}

# pin gaps from the placed pairs
set gaps {}
foreach {west east} $order {
  set west_box [[dict get $memories $west] getBBox]
  set east_box [[dict get $memories $east] getBBox]
  lappend gaps [list [$west_box xMax] [$east_box xMin] [$west_box yMin] [$west_box yMax]]
}

# Tiles are hard placement blockages. Their LEF already obstructs M1 to M6 over the whole block,
# pins included, so no routing blockage is added there: top wires cross them on M7 only.
set halo 1.0
foreach inst [dict values $tiles] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
    [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]
}

# The pin gaps stay open to placement, so that the logic at the memory pins sits in the gap.
# With a soft blockage there it went to the bands, whose east-west tracks already carry the
# kernel-tap broadcast, and the global route overflowed at the kernel and east coverage pairs.
# Placement fills about half of each gap's rows, which leaves the rest for hold buffers.

set aspect [expr {$die_width / $die_height}]

set handle [open [stage_report floorplan.txt] w]
puts $handle [format "tile         %.3f x %.3f um" $tile_width $tile_height]
puts $handle [format "die          %.3f x %.3f um (%.0f um2)" $die_width $die_height [expr {$die_width * $die_height}]]
puts $handle [format "aspect       %.2f : 1" $aspect]
puts $handle [format "memory pair  %.2f um in a pitch of %.2f um" [expr {2 * $memory_width + $gap}] $pair_pitch]
puts $handle [format "rows         south %.3f, north %.3f um" $south_row $north_row]
puts $handle [format "spine        %.3f to %.3f um" $spine_bottom $spine_top]
set first [lindex $gaps 0]
puts $handle [format "memories     y %.3f to %.3f um" [expr {double([lindex $first 2]) / $dbu}] [expr {double([lindex $first 3]) / $dbu}]]
puts $handle "pin gaps     [join [lmap box $gaps {format "%.2f-%.2f" [expr {double([lindex $box 0]) / $dbu}] [expr {double([lindex $box 1]) / $dbu}]}] " "] um"
close $handle

# well taps, rows cut around the blocks
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 2 -halo_width_y 2

# Control and AXI4-Lite pins on the north edge, in the channel between lanes 3 and 4.
# Streams enter on the west edge and leave on the east edge, both at the spine.
set channel_west [expr {[lindex $column_x 3] + $tile_width}]
set channel_east [lindex $column_x 4]
set centre [snap [expr {($channel_west + $channel_east) / 2}] 0.048]
place_pin -pin_name clk -layer M5 -location [list [expr {$centre + 0.012}] $die_height] -pin_size {0.024 0.27} -force_to_die_boundary
set_io_pin_constraint -region top:[expr {$channel_west + 0.5}]-[expr {$channel_east - 0.5}] \
  -pin_names [get_ports {rst_n axil_rst_n axil_phase scan_en s_axil_*}]

# Chain k starts in the spine at its tile's column and ends at the tile's scan_out, so its pins
# go on the nearer die edge, in the channel east of that column. From the centre channel the
# scan_out wire of an end tile took about 290 ps, beyond the port budget.
for {set lane 0} {$lane < 16} {incr lane} {
  set column [expr {$lane < 8 ? $lane : 15 - $lane}]
  set channel_start [expr {[lindex $column_x $column] + $tile_width}]
  set channel_end [expr {$column < 7 ? [lindex $column_x [expr {$column + 1}]] : $die_width}]
  set edge [expr {$lane < 8 ? "top" : "bottom"}]
  set_io_pin_constraint -region $edge:[expr {$channel_start + 0.5}]-[expr {$channel_end - 0.5}] \
    -pin_names [get_ports [list "scan_in\[$lane\]" "scan_out\[$lane\]"]]
}
set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names [get_ports {m_axis_*}]
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

write_db $::env(OUT_DIR)/2_floorplan.odb
