# Synthesis to ASAP7 cells, flat, for one level of the hierarchy
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
file mkdir $out/reports

# cell libraries as black boxes, so that instantiated cells and macros resolve
foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
}

set blackboxes {}
if {[info exists ::env(BLACKBOX)]} {
  set blackboxes $::env(BLACKBOX)
}
set slang_args [list --keep-hierarchy --ignore-assertions --top $design]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# slang gives the instances of a black box its generate variables as parameters, which the
# block's view doesn't have, so they are dropped.
foreach module $blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach parameter [lsort -unique [regexp -all -inline {parameter \\(\S+)} $cells]] {
    if {![string match "parameter*" $parameter]} {
      setparam -unset $parameter t:$module
    }
  }
}
hierarchy -check -top $design

# Flattened instances keep their path with '/' between levels, as the SDC names them.
scratchpad -set flatten.separator /

# keep every clock gate, whether or not its enable looks constant
setattr -set keep 1 t:ICG*

# -nofsm: a recoded state register has no partner in the RTL, and the RTL comparison fails on it
synth -flatten -nofsm -top $design -run :fine
synth -nofsm -top $design -run fine:check
opt -purge

# flops keep their register names for the equivalence check
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
}

dfflibmap {*}$liberty {*}$dont_use
opt
setundef -zero

# ABC maps for delay at the core period
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -script $::env(FLOW_DIR)/abc_speed.script {*}$liberty {*}$dont_use -constr $constraints -D $::env(PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUFFER)

tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$liberty
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
