# Constraints of the lane error logic alone, in ps

create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty 40 [get_clocks core_clk]

# Register outputs of the layout arrive early, and the read data goes on to the scan mux of its register
set_input_delay 200 -clock core_clk [delete_from_list [all_inputs] [get_ports {core_clk core_reset_n}]]
set_output_delay 300 -clock core_clk [all_outputs]
# The reset is asynchronous and reaches the flops through the layout's own reset tree
set_false_path -from [get_ports core_reset_n]
