# Chain ends at the scan ports, sourced by the clock tree stage once the tree is built
set block [ord::get_db_block]

# The database escapes brackets and the hierarchy separator in a name and the timer does not.
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
proc clock_arrival {inst} {
  set key "[string map {\\ {}} [$inst getName]]/CLK"
  return [expr {[dict exists $::arrivals $key] ? [dict get $::arrivals $key] : ""}]
}

proc is_scan_flop {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Walk a chain back from its port: each element is a flop, the pin at which the chain leaves it
# (the next SI, or the input of a buffer towards it) and its own SI pin. A buffer that the repair put
# on a flop's output can also feed that flop's functional loads, so the leaving pin moves up through
# a buffer only while the buffer drives nothing but the chain.
proc chain_tail {port depth} {
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "[$port getName] has no port buffer"
  }
  set walk [[$driver getInst] findITerm A]
  set forward $walk
  set alone 1
  set tail {}
  while {[llength $tail] < $depth} {
    set net [$walk getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {[is_buffer $inst]} {
      set walk [$inst findITerm A]
      if {$alone && $loads == 1} {
        set forward $walk
      } else {
        set alone 0
      }
      continue
    }
    if {![is_scan_flop $inst]} {
      break
    }
    set si [$inst findITerm SI]
    lappend tail [list $inst $forward $si]
    set walk $si
    set forward $si
    set alone 1
  }
  return $tail
}

# The last flop of each chain drives scan_out[k], so it counts as a port register, whose clock
# arrival must stay within 5% of the period of the mean. The stitch ran before the tree existed and
# may have ended a chain on a late branch, so that flop trades places with the flop of its chain
# whose arrival is nearest the mean.
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set handle [open [stage_report chain_ends.txt] w]
puts $handle [format "mean arrival on clk %.1f ps over %d registers" $mean [dict size $arrivals]]

foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> lane]} {
    continue
  }
  set tail [chain_tail $port 200]
  if {![llength $tail]} {
    error "no scan flop drives [$port getName]"
  }
  lassign [lindex $tail 0] last last_forward last_si
  if {[clock_arrival $last] eq ""} {
    puts $handle "chain $lane: [$last getName] is not on clk and keeps its place"
    continue
  }
  set last_gap [expr {abs([clock_arrival $last] - $mean)}]

  # A synchronizer's stage keeps its place, so no chain ends on a first stage. The flop just before
  # the last one is left out, because its way to the last one can pass a buffer that also feeds
  # its functional loads.
  set best {}
  for {set index 2} {$index < [llength $tail]} {incr index} {
    set inst [lindex $tail $index 0]
    if {[string match *meta* [$inst getName]] || [string match *sync* [$inst getName]] || [clock_arrival $inst] eq ""} {
      continue
    }
    set gap [expr {abs([clock_arrival $inst] - $mean)}]
    if {$best eq "" || $gap < [lindex $best 1] - 2.0} {
      set best [list $index $gap]
    }
  }
  if {$best eq "" || $last_gap < 10.0 || [lindex $best 1] >= $last_gap} {
    puts $handle [format "chain %2d: %s ends the chain, %.1f ps from the mean" $lane [$last getName] $last_gap]
    continue
  }

  lassign [lindex $tail [lindex $best 0]] other other_forward other_si
  set last_q [[$last findITerm QN] getNet]
  set other_q [[$other findITerm QN] getNet]
  set last_in [$last_si getNet]
  set other_in [$other_si getNet]
  foreach iterm [list $last_si $other_si $last_forward $other_forward] {
    $iterm disconnect
  }
  $last_si connect $other_in
  $other_si connect $last_in
  $other_forward connect $last_q
  $last_forward connect $other_q
  puts $handle [format "chain %2d: %s (%.1f ps from the mean) takes the place of %s (%.1f ps)" $lane \
    [$other getName] [lindex $best 1] [$last getName] $last_gap]
}
close $handle
estimate_parasitics -placement
