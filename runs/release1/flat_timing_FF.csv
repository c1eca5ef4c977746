corner,group,clock_pins,late_max_ps,late_min_ps,early_min_ps,spread_ps,derated_pair_ps,over_limit,worst_pin
FF,top_axil_clk,333,363.9,335.2,292.2,28.7,71.7,0,chain_3_lockup_177/CLK
FF,top_clk,11269,364.9,318.5,278.9,46.4,86.0,0,u_coverage_window/render_centre[93]$_DFF_P_/CLK
FF,sram_clk,12,360.5,340.3,297.9,20.2,62.6,0,u_orient_buffer/u_str_even_e/u_ram/clk
FF,u_tile_0,2170,346.7,309.9,270.6,36.8,76.1,0,u_tile_0/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_1,2170,351.7,315.0,275.0,36.8,76.7,0,u_tile_1/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_2,2170,353.4,316.6,276.4,36.8,77.0,0,u_tile_2/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_3,2170,345.7,308.9,269.7,36.8,76.0,0,u_tile_3/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_4,2170,356.7,319.9,279.0,36.8,77.6,0,u_tile_4/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_5,2170,363.6,326.8,285.2,36.8,78.4,0,u_tile_5/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_6,2170,363.2,326.4,284.9,36.8,78.2,0,u_tile_6/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_7,2170,362.2,325.5,284.2,36.8,78.1,0,u_tile_7/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_8,2170,362.8,326.0,284.5,36.8,78.2,0,u_tile_8/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_9,2170,363.9,327.2,285.6,36.8,78.3,0,u_tile_9/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_10,2170,363.5,326.8,285.1,36.8,78.4,0,u_tile_10/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_11,2170,356.1,319.4,278.6,36.8,77.6,0,u_tile_11/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_12,2170,343.8,307.0,268.0,36.8,75.8,0,u_tile_12/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_13,2170,353.4,316.6,276.4,36.8,76.9,0,u_tile_13/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_14,2170,351.7,314.9,275.0,36.8,76.7,0,u_tile_14/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,u_tile_15,2170,350.6,313.8,274.0,36.8,76.5,0,u_tile_15/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
FF,tiles,34720,363.9,307.0,268.0,56.9,95.9,0,u_tile_9/u_render/u_tree/reduce[3].column_cells[15].full_adder[3].in_c$_DFF_P_/CLK
