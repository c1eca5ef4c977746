corner,group,clock_pins,late_max_ps,late_min_ps,early_min_ps,spread_ps,derated_pair_ps,over_limit,worst_pin
SS,top_axil_clk,333,563.9,511.5,445.8,52.4,118.1,0,chain_4_lockup_178/CLK
SS,top_clk,11269,581.4,495.0,430.6,86.4,150.7,0,kset_east[185]$_DFF_P_/CLK
SS,sram_clk,12,566.7,536.0,468.1,30.7,98.6,0,u_orient_buffer/u_str_odd_w/u_ram/clk
SS,u_tile_0,2170,544.6,474.8,412.8,69.8,131.8,0,u_tile_0/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_1,2170,549.3,479.5,416.9,69.8,132.4,0,u_tile_1/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_2,2170,555.4,485.6,422.4,69.8,132.9,0,u_tile_2/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_3,2170,548.8,479.0,416.7,69.8,132.0,0,u_tile_3/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_4,2170,545.4,475.6,413.3,69.8,132.1,0,u_tile_4/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_5,2170,549.6,479.9,416.8,69.8,132.9,0,u_tile_5/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_6,2170,550.2,480.4,417.4,69.8,132.8,0,u_tile_6/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_7,2170,542.6,472.9,410.9,69.8,131.8,0,u_tile_7/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_8,2170,541.5,471.7,409.8,69.8,131.6,0,u_tile_8/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_9,2170,554.9,485.1,421.4,69.8,133.5,0,u_tile_9/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_10,2170,552.2,482.5,419.1,69.8,133.1,0,u_tile_10/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_11,2170,542.5,472.7,410.7,69.8,131.8,0,u_tile_11/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_12,2170,547.3,477.5,415.4,69.8,131.9,0,u_tile_12/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_13,2170,551.2,481.4,418.7,69.8,132.5,0,u_tile_13/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_14,2170,555.4,485.7,422.2,69.8,133.3,0,u_tile_14/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,u_tile_15,2170,546.0,476.2,414.2,69.8,131.8,0,u_tile_15/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
SS,tiles,34720,555.4,471.7,409.8,83.8,145.6,0,u_tile_14/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
