# Scan flops: every DFFHQN becomes the SDFH of the same drive, shift enable from scan_en
source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# The scan inputs share one tie until the chains are stitched; placement splits it by load.
set tie_master [$db findMaster $::env(SCAN_TIE)]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  # odb can't swap masters with different pins, so the flop is made again under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  dict incr swapped "$master_name -> [$scan_master getName]"
}

set handle [open [stage_report scan.txt] w]
dict for {swap count} $swapped {
  puts $handle [format "%6d  %s" $count $swap]
}
close $handle
if {![dict size $swapped]} {
  error "no flops to swap"
}

write_db $::env(OUT_DB)
