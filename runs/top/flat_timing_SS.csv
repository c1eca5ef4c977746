corner,group,clock_pins,late_max_ps,late_min_ps,early_min_ps,spread_ps,derated_pair_ps,over_limit,worst_pin
SS,top_axil_clk,333,589.5,519.7,450.9,69.7,138.6,0,chain_4_lockup_178/CLK
SS,top_clk,11269,612.0,497.1,433.5,114.8,178.5,19,kset_east[185]$_DFF_P_/CLK
SS,sram_clk,12,578.3,542.3,472.4,36.0,105.9,0,u_kernel_memory/u_ker_hi/u_ram/clk
SS,u_tile_0,2170,545.7,475.9,413.4,69.8,132.3,0,u_tile_0/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_1,2170,551.0,481.2,417.9,69.8,133.1,0,u_tile_1/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_2,2170,561.1,491.3,427.0,69.8,134.1,0,u_tile_2/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_3,2170,547.2,477.4,414.9,69.8,132.3,0,u_tile_3/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_4,2170,568.7,499.0,433.8,69.8,135.0,0,u_tile_4/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_5,2170,569.3,499.5,434.0,69.8,135.3,0,u_tile_5/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_6,2170,561.8,492.1,427.6,69.8,134.3,0,u_tile_6/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_7,2170,559.0,489.3,425.4,69.8,133.6,0,u_tile_7/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_8,2170,562.1,492.3,427.9,69.8,134.2,0,u_tile_8/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_9,2170,565.5,495.7,430.7,69.8,134.8,0,u_tile_9/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_10,2170,570.8,501.0,435.4,69.8,135.5,0,u_tile_10/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_11,2170,569.0,499.2,434.0,69.8,135.0,0,u_tile_11/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_12,2170,548.1,478.4,415.7,69.8,132.4,0,u_tile_12/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_13,2170,568.9,499.2,433.9,69.8,135.0,0,u_tile_13/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_14,2170,556.8,487.0,422.9,69.8,133.9,0,u_tile_14/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_15,2170,548.5,478.7,415.8,69.8,132.7,0,u_tile_15/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,tiles,34720,570.8,475.9,413.4,94.9,157.5,0,u_tile_10/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
