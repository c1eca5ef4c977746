# sre_top, scan shift mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 10000 [get_ports clk]

# AXI4-Lite clock
# Every clock gate passes every pulse while shifting, so the divider's gate passes clk undivided.
# The clock keeps its name so that the AXI4-Lite ports count from their own registers' arrival, as
# in the functional mode: in shift they sit about 50 ps behind the core registers' mean.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 \
  [get_pins -hierarchical *u_axil_gate/u_icg*/GCLK]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so their arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Shift enable is held on the scan flops' SE pins and not at the port. The timer stops the clock
# of an integrated clock gate whose SE pin is constant, which would leave every register behind a
# gate unclocked, while the gate in silicon passes every pulse.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
  -filter "name == SE"]

# drivers and loads
# The timing views leave the driver out, because write_timing_model would add its delay to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The tiles' timing models carry no slew limit on their pins, so the design-wide limit is what
# keeps the repairs from leaving slow edges on the long nets into the tiles.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set axil_side [at_mean_arrival axil_clk]

# AXI4-Stream, 40% of the shift period outside
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core_side -max 4000 $stream_inputs
set_input_delay {*}$core_side -min 0 $stream_inputs
set_output_delay {*}$core_side -max 4000 $stream_outputs
set_output_delay {*}$core_side -min 0 $stream_outputs

# AXI4-Lite, 40% of the shift period outside
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil_side -max 4000 $axil_inputs
set_input_delay {*}$axil_side -min 0 $axil_inputs
set_output_delay {*}$axil_side -max 4000 $axil_outputs
set_output_delay {*}$axil_side -min 0 $axil_outputs

# scan and the AXI4-Lite phase, 40% of the shift period outside
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports {scan_out* axil_phase}]
set_input_delay {*}$core_side -max 4000 $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs
set_output_delay {*}$core_side -max 4000 $test_outputs
set_output_delay {*}$core_side -min 0 $test_outputs

# resets
# The resets are asynchronous, so they count from the clock edge itself and not from the registers'
# mean arrival: the bound below ignores clock latency, and a reference pin would add it back.
set_input_delay 0 -clock clk [get_ports {rst_n axil_rst_n}]
# rst_n and axil_rst_n are asynchronous and reach only the first stage of their synchronizers,
# so their wires get a bound of their own in place of a clocked setup check.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
# The synchronizers resolve whatever the resets do near a clock edge, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
