# Procedures shared by the ECO stages

# Paths into and out of a hardened block are repaired against larger uncertainties, on the clock
# pins of the capturing registers and memories. Flat timing of run full-top-12 read a path
# captured in a tile 6.4 ps worse than the tile's timing view did (-4.0 against +2.4 ps), and that
# of release-6 read paths launched in a tile 6.9 ps worse on setup at SS (-1.3 against +5.6 ps,
# u_tile_4/cls_out[1] to u_orient_window/orient_next[758]) and 4.9 ps worse on hold at FF (+0.8
# against +5.7 ps). The block's clock pins get the setup uncertainty and keep the level's hold
# uncertainty; the registers and memories that capture from a block get the setup uncertainty and
# the larger hold one. A pin's uncertainty replaces the clock's for both checks, so each pin gets
# both values. The result lists the block clock pins.
proc block_uncertainty {setup hold capture_hold} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no hardened block has a clock pin"
  }

  set blocks [get_cells -of_objects $pins]
  set block_names [lmap cell $blocks {get_full_name $cell}]
  set outputs [get_pins -of_objects $blocks -filter "direction == output"]
  set captures {}
  foreach path_end [find_timing_paths -path_delay max -through $outputs -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    set cell [get_cells -of_objects $endpoint]
    if {[get_full_name $cell] in $block_names} {
      continue
    }
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock"]
    if {![llength $clock_pins]} {
      error "[get_full_name $endpoint] captures from a block and its cell has no register clock pin"
    }
    foreach clock_pin $clock_pins {
      dict set captures [get_full_name $clock_pin] $clock_pin
    }
  }
  if {![dict size $captures]} {
    error "no register captures from a hardened block"
  }

  set_clock_uncertainty -setup $setup $pins
  set_clock_uncertainty -hold $hold $pins
  set_clock_uncertainty -setup $setup [dict values $captures]
  set_clock_uncertainty -hold $capture_hold [dict values $captures]
  return [list $pins [dict size $captures]]
}

# Each RVT cell on a setup path under the margin takes its LVT twin, which has the same footprint
# and pins, so no wire moves. A cell is swapped only while every path through it keeps 15 ps of
# hold slack, counted with scan shifting free, because the faster cell shortens those paths too.
# Endpoints, when given, limit the paths. The result lists each swapped cell with its new master.
proc swap_vt {handle {margin 0} {endpoints {}}} {
  set swapped {}
  set hold_floor 15
  set path_filter {}
  if {[llength $endpoints]} {
    set path_filter [list -to $endpoints]
  }
  for {set round 1} {$round <= 8} {incr round} {
    set failing [find_timing_paths -path_delay max {*}$path_filter -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $failing]} {
      break
    }
    set candidates {}
    foreach path_end $failing {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        if {[regexp {^(.+)_ASAP7_75t_R$} [get_property $inst ref_name] -> base]} {
          dict set candidates [get_full_name $inst] [list $inst $pin ${base}_ASAP7_75t_L]
        }
      }
    }
    unset_case_analysis [get_ports scan_en]
    set swaps {}
    dict for {name candidate} $candidates {
      lassign $candidate inst pin twin
      if {[get_property $pin slack_min] >= $hold_floor && [llength [get_lib_cells -quiet */$twin]]} {
        dict set swaps $name [list $inst $twin]
      }
    }
    set_case_analysis 0 [get_ports scan_en]
    dict for {name swap} $swaps {
      lassign $swap inst twin
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    }

    # Several swapped cells on one short path can still take its hold slack below zero: those
    # cells get their RVT master back.
    unset_case_analysis [get_ports scan_en]
    set undone 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[dict exists $swaps $name]} {
          regsub {_ASAP7_75t_L$} [lindex [dict get $swaps $name] 1] {_ASAP7_75t_R} original
          replace_cell $inst [lindex [get_lib_cells */$original] 0]
          dict unset swaps $name
          incr undone
        }
      }
    }
    set_case_analysis 0 [get_ports scan_en]
    dict for {name swap} $swaps {
      lappend swapped $name [lindex $swap 1]
    }
    puts $handle [format "vt round %d: %d failing endpoints, %d cells swapped, %d swapped back, setup wns %s" \
      $round [llength $failing] [dict size $swaps] $undone [sta::format_time [sta::worst_slack_cmd max] 1]]
    if {![dict size $swaps]} {
      break
    }
  }
  return $swapped
}

# Violations left in a detailed router's report: all of them, those whose other source is a hardened
# block's abstract (spacing only), and those whose only other source is a keep-out strip.
proc route_violations {drc_report} {
  set block [ord::get_db_block]
  if {![file exists $drc_report]} {
    error "the detailed router wrote no $drc_report"
  }
  set drc_handle [open $drc_report]
  set drc_text [read $drc_handle]
  close $drc_handle
  set violations [regexp -all -line {^\s*violation type:} $drc_text]
  set entries [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $drc_text]
  if {[llength $entries] / 3 != $violations} {
    error "unparsed violations in $drc_report"
  }
  set at_blocks 0
  set at_keepouts 0
  foreach {all type sources} $entries {
    # A violation whose only other source is one of the route stage's keep-out strips is no layout
    # fault, because final.odb and the GDS go without the strips (flow/eco_write.tcl).
    set parts [regexp -all -inline {\S+} $sources]
    if {[lsearch -exact $parts obstruction:] >= 0 && [llength [lsearch -all -not -exact $parts obstruction:]] <= 1} {
      incr at_keepouts
      continue
    }
    if {![regexp {Spacing|EndOfLine|eolKeepOut} $type]} {
      continue
    }
    set block_source 0
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set block_source 1
        }
      }
    }
    incr at_blocks $block_source
  }
  return [list $violations $at_blocks $at_keepouts]
}
