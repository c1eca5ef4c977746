# Hand-off SDC of a routed level in one mode, with every port delay as a number
source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# The committed SDC counts the port budgets from a reference register's clock pin. Its port
# delays are recorded as it is read, to be set again below as numbers.
set referenced {}
proc record_delay {command operation} {
  if {"-reference_pin" in $command} {
    lappend ::referenced $command
  }
}
trace add execution set_input_delay enter record_delay
trace add execution set_output_delay enter record_delay

# parasitics, constraints, parasitics, as the timing reports read them
proc load_parasitics {} {
  if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics
read_sdc $::env(SDC_FILE)
load_parasitics
trace remove execution set_input_delay enter record_delay
trace remove execution set_output_delay enter record_delay

# clock latency of each reference register at this corner, early and late
set latencies {}
set registers {}
foreach command $referenced {
  set words [lrange $command 1 end]
  sta::parse_key_args [lindex $command 0] words keys {-clock -reference_pin} flags {-max -min}
  set name [get_name [get_clocks $keys(-clock)]]
  set register [get_full_name $keys(-reference_pin)]
  if {[dict exists $registers $name] && [dict get $registers $name] ne $register} {
    error "$name has two reference registers, [dict get $registers $name] and $register"
  }
  dict set registers $name $register
  dict set latencies $name [list [get_property $keys(-reference_pin) arrival_min_rise] \
    [get_property $keys(-reference_pin) arrival_max_rise]]
  unset -nocomplain keys flags
}
dict for {name register} $registers {
  puts [format "%s at %s: %s, early %.2f ps, late %.2f ps" $name $corner $register {*}[dict get $latencies $name]]
}

# A session for the -min delays only hands its latencies on.
if {[info exists ::env(LATENCY_OUT)]} {
  set handle [open $::env(LATENCY_OUT) w]
  puts $handle [list $corner $latencies]
  close $handle
  exit
}
set handle [open $::env(MIN_LATENCY)]
lassign [read $handle] min_corner min_latencies
close $handle

# port delays as numbers: -max with this corner's late latency, -min with the other one's early latency
set included {}
foreach command $referenced {
  set words [lrange $command 1 end]
  sta::parse_key_args [lindex $command 0] words keys {-clock -reference_pin} flags {-max -min}
  lassign $words budget ports
  if {[info exists flags(-max)] == [info exists flags(-min)]} {
    error "[lindex $command 0] on [llength $ports] ports has a reference pin and needs exactly one of -max and -min"
  }
  if {[info exists flags(-max)]} {
    set side max
    set latency [lindex [dict get $latencies $keys(-clock)] 1]
  } else {
    set side min
    set latency [lindex [dict get $min_latencies $keys(-clock)] 0]
  }
  # The divided clock has a source pin on every clone of its clock gate, each with a source latency
  # of its own. Its delays therefore include the source latency, where the timer would otherwise
  # add that of one clone.
  set source ""
  if {[get_property [get_clocks $keys(-clock)] is_generated]} {
    set source -source_latency_included
    dict lappend included $keys(-clock) {*}$ports
  }
  if {[lindex $command 0] eq "set_input_delay"} {
    set_input_delay -clock $keys(-clock) -$side {*}$source [expr {$budget + $latency}] $ports
  } else {
    set_output_delay -clock $keys(-clock) -$side {*}$source [expr {$budget - $latency}] $ports
  }
  unset -nocomplain keys flags
}

# write, under a header that states the corner rule
set written $::env(SDC_OUT).tmp
write_sdc -no_timestamp -digits 2 $written
set handle [open $written]
set constraints [read $handle]
close $handle
file delete $written
if {[string match "*-reference_pin*" $constraints]} {
  error "a port delay still has a reference pin"
}

# write_sdc leaves out -source_latency_included, so it is put back on each of those delays.
dict for {name ports} $included {
  set count [regsub -all -line "^(set_(input|output)_delay \\S+ -clock \\\[get_clocks \\{$name\\}\\\])" \
    $constraints {\1 -source_latency_included} constraints]
  if {$count != [llength $ports]} {
    error "$name has [llength $ports] port delays with its source latency included, but write_sdc wrote $count"
  }
}

set handle [open $::env(SDC_OUT) w]
puts $handle "# $::env(DESIGN) hand-off constraints from [file tail $::env(SDC_FILE)] and [file tail $::env(IN_DB)],\
  written by flow/write_sdc.tcl (times in ps, loads in fF)"
puts $handle "#"
if {[dict size $registers]} {
  puts $handle "# Port delays are numbers from the clock edge at the clock port. Each is the committed budget,"
  puts $handle "# which counts from a reference register near the mean clock arrival, plus that register's clock"
  puts $handle "# latency on an input or minus it on an output: the late latency at $corner in -max delays and"
  puts $handle "# the early latency at $min_corner in -min delays. They hold for setup at $corner and hold at $min_corner."
  puts $handle "# At other corners the budgets are off by the change in latency."
  puts $handle "#"
  dict for {name register} $registers {
    puts $handle [format "# %s: -max %.2f ps at %s, -min %.2f ps at %s" $name \
      [lindex [dict get $latencies $name] 1] $corner [lindex [dict get $min_latencies $name] 0] $min_corner]
  }
} else {
  puts $handle "# No port delay counts from a reference register in this mode, so every one is written as read,"
  puts $handle "# from the clock edge at the clock port."
}
puts -nonewline $handle $constraints
close $handle
