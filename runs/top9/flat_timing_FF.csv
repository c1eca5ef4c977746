corner,group,clock_pins,late_max_ps,late_min_ps,early_min_ps,spread_ps,derated_pair_ps,over_limit,worst_pin
FF,top_axil_clk,333,368.0,336.5,294.7,31.5,73.2,0,chain_4_lockup_178/CLK
FF,top_clk,11269,383.4,325.1,284.2,58.3,99.2,0,kset_east[185]$_DFF_P_/CLK
FF,sram_clk,12,364.9,345.7,303.1,19.2,61.8,0,u_orient_buffer/u_str_odd_w/u_ram/clk
FF,u_tile_0,2170,360.1,318.7,278.5,41.4,81.6,0,u_tile_0/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_1,2170,364.7,323.3,282.6,41.4,82.1,0,u_tile_1/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_2,2170,369.5,328.1,286.9,41.4,82.6,0,u_tile_2/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_3,2170,363.9,322.5,282.1,41.4,81.8,0,u_tile_3/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_4,2170,363.0,321.7,281.0,41.4,82.0,0,u_tile_4/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_5,2170,366.8,325.5,284.3,41.4,82.6,0,u_tile_5/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_6,2170,367.3,325.9,284.8,41.4,82.5,0,u_tile_6/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_7,2170,360.0,318.6,278.3,41.4,81.7,0,u_tile_7/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_8,2170,358.8,317.4,277.3,41.4,81.5,0,u_tile_8/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_9,2170,371.5,330.2,288.4,41.4,83.1,0,u_tile_9/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_10,2170,369.1,327.7,286.3,41.4,82.8,0,u_tile_10/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_11,2170,360.3,318.9,278.5,41.4,81.8,0,u_tile_11/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_12,2170,362.6,321.2,280.8,41.4,81.8,0,u_tile_12/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_13,2170,365.8,324.5,283.7,41.4,82.2,0,u_tile_13/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_14,2170,370.2,328.8,287.3,41.4,82.8,0,u_tile_14/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_15,2170,361.4,320.1,279.7,41.4,81.7,0,u_tile_15/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,tiles,34720,371.5,317.4,277.3,54.1,94.2,0,u_tile_9/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
