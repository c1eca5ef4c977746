corner,group,clock_pins,late_max_ps,late_min_ps,early_min_ps,spread_ps,derated_pair_ps,over_limit,worst_pin
FF,top_axil_clk,333,389.4,340.2,297.7,49.2,91.7,0,chain_4_lockup_178/CLK
FF,top_clk,11269,407.6,329.1,287.6,78.6,120.0,0,kset_east[185]$_DFF_P_/CLK
FF,sram_clk,12,378.2,348.5,305.2,29.7,72.9,0,u_kernel_memory/u_ker_hi/u_ram/clk
FF,u_tile_0,2170,362.8,321.4,280.7,41.4,82.1,0,u_tile_0/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_1,2170,368.1,326.7,285.4,41.4,82.7,0,u_tile_1/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_2,2170,376.6,335.2,292.9,41.4,83.7,0,u_tile_2/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_3,2170,364.4,323.0,282.2,41.4,82.2,0,u_tile_3/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_4,2170,380.9,339.6,296.8,41.4,84.2,0,u_tile_4/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_5,2170,382.6,341.2,298.1,41.4,84.5,0,u_tile_5/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_6,2170,376.5,335.1,292.7,41.4,83.8,0,u_tile_6/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_7,2170,373.3,331.9,290.0,41.4,83.2,0,u_tile_7/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_8,2170,376.1,334.7,292.4,41.4,83.7,0,u_tile_8/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_9,2170,379.8,338.4,295.5,41.4,84.3,0,u_tile_9/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_10,2170,383.9,342.5,299.2,41.4,84.6,0,u_tile_10/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_11,2170,381.2,339.8,297.0,41.4,84.2,0,u_tile_11/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_12,2170,365.4,324.0,283.0,41.4,82.3,0,u_tile_12/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_13,2170,383.7,342.3,299.1,41.4,84.6,0,u_tile_13/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_14,2170,373.2,331.9,289.8,41.4,83.4,0,u_tile_14/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_15,2170,365.7,324.3,283.2,41.4,82.5,0,u_tile_15/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,tiles,34720,383.9,321.4,280.7,62.4,103.2,0,u_tile_10/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
