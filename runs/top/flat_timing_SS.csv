corner,group,clock_pins,late_max_ps,late_min_ps,early_min_ps,spread_ps,derated_pair_ps,over_limit,worst_pin
SS,top_axil_clk,333,540.1,492.9,428.9,47.1,111.1,0,chain_4_lockup_186/CLK
SS,top_clk,11269,573.7,474.7,414.4,99.0,159.3,0,rwin_orient[425]$_DFF_P_/CLK
SS,sram_clk,12,575.7,519.6,453.1,56.0,122.6,0,u_coverage_buffer/u_cov_odd_e/u_ram/clk
SS,u_tile_0,2170,536.1,468.2,406.0,67.9,130.1,0,u_tile_0/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_1,2170,570.6,502.6,436.3,68.0,134.3,0,u_tile_1/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_2,2170,544.9,476.9,413.8,67.9,131.0,0,u_tile_2/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_3,2170,546.6,478.7,415.5,67.9,131.1,0,u_tile_3/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_4,2170,545.0,477.0,413.7,67.9,131.3,0,u_tile_4/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_5,2170,551.4,483.5,419.6,67.9,131.8,0,u_tile_5/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_6,2170,562.5,494.6,429.0,67.9,133.5,0,u_tile_6/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_7,2170,556.5,488.6,424.1,68.0,132.4,0,u_tile_7/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_8,2170,566.7,498.7,433.0,68.0,133.7,0,u_tile_8/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_9,2170,562.1,494.1,428.7,67.9,133.4,0,u_tile_9/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_10,2170,571.2,503.2,436.5,67.9,134.7,0,u_tile_10/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_11,2170,539.0,471.0,408.8,67.9,130.2,0,u_tile_11/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_12,2170,541.0,473.0,410.6,67.9,130.4,0,u_tile_12/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_13,2170,557.8,489.9,425.0,67.9,132.8,0,u_tile_13/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_14,2170,571.2,503.3,436.9,68.0,134.3,0,u_tile_14/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_15,2170,540.7,472.7,410.0,67.9,130.6,0,u_tile_15/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,tiles,34720,571.2,468.2,406.0,103.1,165.2,0,u_tile_14/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
