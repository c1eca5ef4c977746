# Scan chains by location, sourced by the placement stage after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk the clock pin's net back to the port. A flop behind the AXI4-Lite gate is on the divided clock.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return core
    }
    set inst [$driver getInst]
    if {[string match *u_axil_gate* [$inst getName]]} {
      return axil
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "can't trace the clock of [$flop getName] through [$inst getName]"
    }
    set net [$input getNet]
  }
  error "clock of [$flop getName] is deeper than 12 cells"
}

# Serpentine through columns of the given width, west to east, so neighbours in the chain are close.
proc serpentine {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign [location [$flop findITerm CLK]] x y
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# second stage of a synchronizer, the flop whose D its first stage drives
proc second_stage {flop} {
  set second {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [regexp {^SDFH} [[$inst getMaster] getName]]} {
      set second $inst
    }
    if {[regexp {^INV} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [regexp {^SDFH} [[[$load getInst] getMaster] getName]]} {
          set second [$load getInst]
        }
      }
    }
  }
  if {$second eq ""} {
    error "no second stage after [$flop getName]"
  }
  return $second
}

proc first_stage {flop} {
  return [string match */meta\$* [$flop getName]]
}

# A synchronizer's first stage is followed by its second, so no chain ends on it. Both must be in
# the list already.
proc keep_synchronizers_together {flops} {
  foreach flop $flops {
    if {![first_stage $flop]} {
      continue
    }
    set second [second_stage $flop]
    if {[lsearch -exact $flops $second] < 0} {
      error "[$second getName] follows [$flop getName] but is on another chain"
    }
    set flops [lsearch -all -inline -not -exact $flops $second]
    set index [lsearch -exact $flops $flop]
    set flops [linsert $flops [expr {$index + 1}] $second]
  }
  return $flops
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_$::env(PRIMARY_VT)]
set lockup_count 0

# A transparent-low latch on the launching flop's clock holds the bit for half a cycle, so a chain
# can enter a later clock tree without a hold race.
proc add_lockup {from_net clock_net name} {
  global block lockup_master lockup_count
  set latch [odb::dbInst_create $block $lockup_master $name]
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect $clock_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  set box [[[$from_net getFirstOutput] getInst] getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  incr lockup_count
  return $out
}

# Connect one ordered chain from a net into the first SI, lockups at each change of clock domain.
set stitched {}
proc connect_chain {name input_net flops} {
  set net $input_net
  set previous {}
  set index 0
  foreach flop $flops {
    if {[dict exists $::stitched $flop]} {
      error "[$flop getName] is on two chains"
    }
    dict set ::stitched $flop $name
    if {$previous ne "" && [clock_domain $previous] ne [clock_domain $flop]} {
      set net [add_lockup $net [[$previous findITerm CLK] getNet] ${name}_lockup_$index]
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block ${name}_[incr index]_qn]
      [$flop findITerm QN] connect $net
    }
    set previous $flop
    incr index
  }
  return [list $net $previous]
}

# flops, core domain last so that each top chain has at most one lockup between domains
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "no scan flops to stitch"
}

set chains {}
if {$::env(DESIGN) eq "sre_tile"} {
  set scan_in [[$block findBTerm scan_in] getNet]
  set scan_out [$block findBTerm scan_out]

  # The synthesized scan_out is tied low through a buffer: take it off the port.
  set old_net [$scan_out getNet]
  set old_driver [$old_net getFirstOutput]
  if {$old_driver ne "NULL"} {
    set buffer [$old_driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  set ordered [keep_synchronizers_together [serpentine $flops [expr {5.0 * $dbu}]]]
  lassign [connect_chain chain_0 $scan_in $ordered] last_net last_flop
  $scan_out disconnect
  $scan_out connect $last_net
  dict set chains 0 [list [llength $ordered] 0]
} else {
  # Chain k runs from scan_in[k] through u_tile_k, then through the top's flops nearest that tile,
  # to scan_out[k]. The tiles' scan pins keep their synthesized nets, so the netlist compares with
  # the RTL at every tile pin. A tile's flops see the clock near the top's mean arrival, so the step
  # out of the tile gets no lockup latch, and hold repair with scan_en free covers it.
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_tile_(\d+)$} [$inst getName] -> lane]} {
      dict set tile_pins $lane [$inst findITerm scan_out]
    }
  }
  if {[dict size $tile_pins] != 16} {
    error "found [dict size $tile_pins] tiles"
  }
  set groups {}
  foreach flop $flops {
    lassign [location [$flop findITerm CLK]] x y
    set best {}
    dict for {lane pin} $tile_pins {
      lassign [location $pin] px py
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $lane $distance]
      }
    }
    dict lappend groups [lindex $best 0] $flop
  }

  # A synchronizer's second stage goes to its first stage's chain, wherever it stands.
  dict for {lane group} $groups {
    foreach flop $group {
      if {![first_stage $flop]} {
        continue
      }
      set second [second_stage $flop]
      dict for {other members} $groups {
        dict set groups $other [lsearch -all -inline -not -exact $members $second]
      }
      dict lappend groups $lane $second
    }
  }
  dict for {lane pin} $tile_pins {
    set group [expr {[dict exists $groups $lane] ? [dict get $groups $lane] : {}}]
    set axil {}
    set core {}
    foreach flop $group {
      lappend [clock_domain $flop] $flop
    }
    set ordered [concat [serpentine $axil [expr {5.0 * $dbu}]] [serpentine $core [expr {5.0 * $dbu}]]]
    set ordered [keep_synchronizers_together $ordered]
    set port [$block findBTerm "scan_out\[$lane\]"]
    set tile_net [$pin getNet]
    if {$tile_net eq "NULL" || [$port getNet] ne $tile_net} {
      error "u_tile_$lane/scan_out does not drive scan_out\[$lane\]"
    }
    set lockups_before $lockup_count
    if {[llength $ordered]} {
      lassign [connect_chain chain_$lane $tile_net $ordered] last_net last_flop
      $port disconnect
      $port connect $last_net
      # The synthesized net keeps the port's name, which the written netlist would read as the port.
      $tile_net rename "u_tile_${lane}_scan_out"
    }
    dict set chains $lane [list [llength $ordered] [expr {$lockup_count - $lockups_before}]]
  }
}

# The shared scan tie has no loads left.
set tie_net [$block findNet scan_tie_lo]
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    error "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
  }
  odb::dbInst_destroy [$block findInst scan_tie]
  odb::dbNet_destroy $tie_net
}

set handle [open [stage_report scan_chains.txt] w]
puts $handle "chain  flops  lockups"
dict for {chain figures} $chains {
  puts $handle [format "%5d  %5d  %7d" $chain {*}$figures]
}
close $handle
