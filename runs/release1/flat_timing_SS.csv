corner,group,clock_pins,late_max_ps,late_min_ps,early_min_ps,spread_ps,derated_pair_ps,over_limit,worst_pin
SS,top_axil_clk,333,558.0,512.3,443.5,45.6,114.4,0,chain_3_lockup_177/CLK
SS,top_clk,11269,552.0,485.3,422.6,66.7,129.4,0,u_coverage_window/render_centre[93]$_DFF_P_/CLK
SS,sram_clk,12,552.7,532.7,464.7,20.0,88.0,0,u_orient_buffer/u_str_even_e/u_ram/clk
SS,u_tile_0,2170,521.3,461.9,401.8,59.4,119.5,0,u_tile_0/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_1,2170,526.5,467.0,406.1,59.4,120.3,0,u_tile_1/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_2,2170,527.9,468.5,407.3,59.4,120.6,0,u_tile_2/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_3,2170,519.1,459.7,399.6,59.4,119.5,0,u_tile_3/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_4,2170,532.2,472.8,411.0,59.4,121.2,0,u_tile_4/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_5,2170,540.0,480.6,417.9,59.4,122.1,0,u_tile_5/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_6,2170,539.7,480.3,417.7,59.4,122.0,0,u_tile_6/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_7,2170,538.9,479.4,417.1,59.4,121.8,0,u_tile_7/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_8,2170,539.3,479.9,417.3,59.4,122.0,0,u_tile_8/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_9,2170,540.5,481.1,418.4,59.4,122.1,0,u_tile_9/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_10,2170,539.9,480.5,417.8,59.4,122.1,0,u_tile_10/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_11,2170,531.6,472.2,410.4,59.4,121.2,0,u_tile_11/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_12,2170,517.0,457.6,397.6,59.4,119.4,0,u_tile_12/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_13,2170,528.0,468.5,407.4,59.4,120.5,0,u_tile_13/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_14,2170,526.4,466.9,406.0,59.4,120.3,0,u_tile_14/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,u_tile_15,2170,525.6,466.2,405.4,59.4,120.1,0,u_tile_15/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
SS,tiles,34720,540.5,457.6,397.6,83.0,142.9,0,u_tile_9/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
