corner,group,clock_pins,late_max_ps,late_min_ps,early_min_ps,spread_ps,derated_pair_ps,over_limit,worst_pin
FF,top_axil_clk,333,351.2,322.2,280.6,29.0,70.6,0,chain_4_lockup_178/CLK
FF,top_clk,11269,388.8,305.2,266.7,83.6,122.1,0,rwin_orient[882]$_DFF_P_/CLK
FF,sram_clk,12,370.6,330.3,289.9,40.3,80.7,0,u_coverage_buffer/u_cov_even_e/u_ram/clk
FF,u_tile_0,2170,349.3,307.9,268.9,41.4,80.4,0,u_tile_0/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_1,2170,353.5,312.1,272.5,41.4,80.9,0,u_tile_1/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_2,2170,358.6,317.2,277.1,41.4,81.5,0,u_tile_2/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_3,2170,351.5,310.1,270.8,41.4,80.7,0,u_tile_3/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_4,2170,353.3,311.9,272.0,41.4,81.3,0,u_tile_4/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_5,2170,363.9,322.6,281.4,41.4,82.6,0,u_tile_5/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_6,2170,356.2,314.8,274.5,41.4,81.6,0,u_tile_6/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_7,2170,358.3,316.9,276.6,41.4,81.7,0,u_tile_7/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_8,2170,372.1,330.7,288.8,41.4,83.3,0,u_tile_8/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_9,2170,357.7,316.3,276.0,41.4,81.7,0,u_tile_9/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_10,2170,370.4,329.0,287.0,41.4,83.4,0,u_tile_10/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_11,2170,350.5,309.1,269.7,41.4,80.8,0,u_tile_11/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_12,2170,354.0,312.6,273.2,41.4,80.8,0,u_tile_12/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_13,2170,361.5,320.1,279.6,41.4,81.9,0,u_tile_13/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_14,2170,355.4,314.0,274.3,41.4,81.1,0,u_tile_14/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_15,2170,349.4,308.0,268.9,41.4,80.5,0,u_tile_15/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,tiles,34720,372.1,307.9,268.9,64.2,103.2,0,u_tile_8/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
