# Pianola-GSE scan shift constraints

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Shift mode
# Switch every lane to core_clk and every chain flop to its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# Hold every reset pin inactive. The reset synchronizers pass their pins straight through while scan
# shifts, so a reset would clear the chains.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n*}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# Derate the macros by 10%, because their Liberty is a typical view only.
# The kinds are matched by pattern, so the 256x256 data macro of the derivative takes the same derate.
foreach kind {fakeram* fakeregfile*} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$kind]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$kind]
}

# Scan ports on core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Functional ports on core_clk
# The receive clock pins are plain inputs here, since the lane clock muxes select core_clk.
set other_inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_in*}]]
# The transmit pins, tx_fclk with them, are held low while scan_mode is 1.
set other_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$core_outside -max 500 $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max 680 $other_outputs
set_output_delay {*}$core_outside -min 0 $other_outputs
