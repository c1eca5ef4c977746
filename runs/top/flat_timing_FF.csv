corner,group,clock_pins,late_max_ps,late_min_ps,early_min_ps,spread_ps,derated_pair_ps,over_limit,worst_pin
FF,top_axil_clk,333,342.9,320.3,279.1,22.6,63.8,0,u_axil_regs/blur[44]$_SDFFE_PN0P_/CLK
FF,top_clk,11269,375.0,304.3,265.5,70.8,109.5,0,u_orient_window/orient_next[805]$_SDFF_PN0_/CLK
FF,sram_clk,12,366.8,326.3,285.2,40.5,81.5,0,u_coverage_buffer/u_cov_odd_e/u_ram/clk
FF,u_tile_0,2170,349.9,309.8,269.9,40.1,79.9,0,u_tile_0/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_1,2170,379.7,339.7,296.2,40.0,83.4,0,u_tile_1/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_2,2170,359.1,318.9,278.1,40.1,80.9,0,u_tile_2/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_3,2170,359.7,319.7,279.0,40.0,80.7,0,u_tile_3/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_4,2170,358.0,318.0,277.0,40.0,81.0,0,u_tile_4/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_5,2170,363.5,323.4,282.0,40.1,81.5,0,u_tile_5/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_6,2170,374.2,334.2,291.2,40.0,83.0,0,u_tile_6/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_7,2170,368.1,328.1,286.1,40.0,82.0,0,u_tile_7/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_8,2170,376.9,337.0,294.0,39.9,82.9,0,u_tile_8/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_9,2170,373.9,333.8,290.9,40.0,82.9,0,u_tile_9/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_10,2170,381.5,341.5,297.6,40.0,83.9,0,u_tile_10/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_11,2170,352.6,312.6,272.5,40.1,80.1,0,u_tile_11/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_12,2170,354.9,314.8,274.7,40.0,80.1,0,u_tile_12/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_13,2170,370.9,330.8,288.4,40.1,82.4,0,u_tile_13/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_14,2170,380.3,340.3,296.8,40.0,83.5,0,u_tile_14/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,u_tile_15,2170,353.7,313.7,273.4,40.0,80.3,0,u_tile_15/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
FF,tiles,34720,381.5,309.8,269.9,71.7,111.5,0,u_tile_10/u_render/u_tree/reduce[7].column_cells[14].full_adder[1].in_b$_DFF_P_/CLK
