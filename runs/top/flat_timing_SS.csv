corner,group,clock_pins,late_max_ps,late_min_ps,early_min_ps,spread_ps,derated_pair_ps,over_limit,worst_pin
SS,top_axil_clk,333,543.0,494.8,429.3,48.2,113.8,0,chain_4_lockup_178/CLK
SS,top_clk,11269,584.6,475.1,413.5,109.5,171.2,0,rwin_orient[882]$_DFF_P_/CLK
SS,sram_clk,12,574.8,520.1,454.0,54.6,120.8,0,u_coverage_buffer/u_cov_even_e/u_ram/clk
SS,u_tile_0,2170,529.1,459.4,398.7,69.8,130.5,0,u_tile_0/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_1,2170,533.6,463.9,402.7,69.8,130.9,0,u_tile_1/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_2,2170,539.2,469.4,407.6,69.8,131.6,0,u_tile_2/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_3,2170,531.8,462.0,401.2,69.8,130.6,0,u_tile_3/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_4,2170,533.6,463.8,402.3,69.8,131.3,0,u_tile_4/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_5,2170,544.5,474.8,411.7,69.8,132.8,0,u_tile_5/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_6,2170,536.2,466.5,404.7,69.8,131.5,0,u_tile_6/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_7,2170,538.6,468.9,407.0,69.8,131.7,0,u_tile_7/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_8,2170,554.4,484.6,420.8,69.8,133.6,0,u_tile_8/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_9,2170,538.0,468.2,406.3,69.8,131.7,0,u_tile_9/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_10,2170,551.9,482.1,418.1,69.8,133.8,0,u_tile_10/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_11,2170,530.9,461.1,399.9,69.8,131.0,0,u_tile_11/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_12,2170,534.5,464.8,403.8,69.8,130.8,0,u_tile_12/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_13,2170,542.6,472.8,410.5,69.8,132.0,0,u_tile_13/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_14,2170,535.8,466.1,404.7,69.8,131.2,0,u_tile_14/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_15,2170,529.2,459.4,398.7,69.8,130.5,0,u_tile_15/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,tiles,34720,554.4,459.4,398.7,95.0,155.8,0,u_tile_8/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
