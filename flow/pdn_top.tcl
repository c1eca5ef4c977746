# Top power grid: rails, M5 straps, M7 to M9 mesh over the tiles, no M6 over the spine
source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT_DIR)/3_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells in the spine and channels
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# The spine's cells and memories reach M8 only through the thin M5 straps, so M8 runs at the M7
# pitch to halve their length. The drop at the memories' pin gaps fell from 18.4 to 11.1 mV with
# this and the wider M9 below.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
# One M9 pair per column of bumps, 25 um apart and centred on the die, so that every bump's pad
# covers a strap of its rail. M9 is thin, so each strap is twice the width of M8.
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 0.4 -pitch 25.0 -offset 14.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Each M5 to M8 stack leaves an M6 landing as tall as the M8 strap, which cuts every M6 track
# across it, and M6 is the only free horizontal layer over the memories. Two rows of cuts keep
# the landings short. The stack's default V6 cuts stand 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 2 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default via arrays between M8 and M9 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins meet the M7 straps
# pdngen puts the V6 cuts 34 nm apart where the deck wants 45.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells sre_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories: their M4 rails meet the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# M8 and M9 carry no resistance in the kit's setup, and the grid check needs one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/4_pdn.odb
