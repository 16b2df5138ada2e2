# Pianola-GSE functional constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Receive clocks
# Time each lane at its shortest period. A lane clock may run up to 6.6% faster than nominal, 938 ps,
# and the elastic buffer holds at that rate.
set rx_period 938
foreach lane {0 1 2 3} {
  create_clock -name rx_fclk$lane -period $rx_period [get_ports rx_fclk$lane]
}
set_clock_uncertainty -setup 30 [get_clocks rx_fclk*]
set_clock_uncertainty -hold 10 [get_clocks rx_fclk*]

# Forwarded transmit clock
# Data and tx_fclk leave on the same core_clk edge, so the core clock's cycle jitter is common to both and
# only the hold margin applies inside the window. The setup side carries 1 ps, because sign-off wants every
# clock's setup uncertainty above zero.
create_generated_clock -name tx_fclk -source [get_ports core_clk] -divide_by 1 [get_ports tx_fclk]
set_clock_uncertainty -setup 1 [get_clocks tx_fclk]
set_clock_uncertainty -hold 10 [get_clocks tx_fclk]

# Functional mode
# Hold scan off, so that no chain shifts and each lane runs on its receive clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Cut the core_clk input of each lane clock mux. Its select holds it off in this mode, but check_setup
# still counts core_clk at the lane registers.
set_disable_timing -from B1 -to Y [get_cells u_rx_lane*.u_clock_mux.mux_cell]
# Drop the checks at the scan input of every scan flop once the chains exist. The timer checks that pin
# whatever scan_en holds, and a chain that steps from core_clk to a lane clock is no path here. The
# equivalence check proves the routed netlist equal to the RTL with scan_en held at 0, so no scan
# input reaches any register or output in this mode.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
  set_false_path -to $scan_inputs
}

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

# North edge on core_clk
set core_outside [at_mean_arrival core_clk]
set north_inputs [get_ports {idx_tvalid idx_tdata* idx_tlast tup_tready reg_req reg_write reg_addr* reg_wdata* scan_en scan_mode scan_in*}]
set north_outputs [get_ports {idx_tready tup_tvalid tup_tlast tup_tdata* tup_tuser* reg_ack reg_rdata* scan_out*}]
set_input_delay {*}$core_outside -max 500 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 680 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# Pass-through bus on core_clk
set_input_delay {*}$core_outside -max 560 [get_ports pt_in*]
set_input_delay {*}$core_outside -min 0 [get_ports pt_in*]
set_output_delay {*}$core_outside -max 560 [get_ports pt_out*]
set_output_delay {*}$core_outside -min 0 [get_ports pt_out*]

# Receive lanes on rx_fclk0 to rx_fclk3
# Data is valid from 180 ps before to 180 ps after each edge at the pins. The delays are those of the
# nominal 500 ps half period, changing between 180 and 320 ps after the edge before. At the shortest
# period the window needs at most 289 ps, so the budget at 320 is the stricter.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "rx_data$lane* rx_frame$lane rx_parity$lane"]
  set_input_delay -clock rx_fclk$lane -max 320 $lane_inputs
  set_input_delay -clock rx_fclk$lane -min 180 $lane_inputs
  set_input_delay -clock rx_fclk$lane -clock_fall -max 320 -add_delay $lane_inputs
  set_input_delay -clock rx_fclk$lane -clock_fall -min 180 -add_delay $lane_inputs
}

# Receive lane crossings into core_clk
# Bound each Gray pair pointer to the shortest receive clock period at the first synchronizer stage,
# the least time between two pointer changes, so that the stage never samples two changing bits. The
# clocks are asynchronous, so hold is not checked.
foreach lane {0 1 2 3} {
  set pointer [get_cells u_rx_lane$lane.write_gray*]
  set first_stage [get_cells u_rx_lane$lane.u_pair_sync.stage\[0\]*]
  set_max_delay $rx_period -ignore_clock_latency -from $pointer -to $first_stage
  set_false_path -hold -from $pointer -to $first_stage
}

# Transmit lane on tx_fclk
# Each data pin must lie within 40 ps of the tx_fclk edge made by the same core_clk edge.
set_output_delay -clock tx_fclk -max -40 [get_ports tx_data*]
set_output_delay -clock tx_fclk -min 40 [get_ports tx_data*]
set_output_delay -clock tx_fclk -clock_fall -max -40 -add_delay [get_ports tx_data*]
set_output_delay -clock tx_fclk -clock_fall -min 40 -add_delay [get_ports tx_data*]
# Compare each data pin with the tx_fclk edge that the same core_clk edge makes, because the link is
# edge-aligned. Only the clock's own path through each output cell moves the pin. The launch registers
# keep the default checks, which hold each of them to the phase in which its cell does not select it.
# The testbench's chiplet model asserts in every run that tx_data moves only at tx_fclk edges.
set select_pins [get_pins {u_link_tx.g_data*.u_ddr_out.output_cell/A1 u_link_tx.g_data*.u_ddr_out.output_cell/B1}]
set_multicycle_path 0 -setup -rise_from [get_ports core_clk] -through $select_pins -rise_to [get_clocks tx_fclk]
set_multicycle_path -1 -hold -rise_from [get_ports core_clk] -through $select_pins -rise_to [get_clocks tx_fclk]
set_multicycle_path 0 -setup -fall_from [get_ports core_clk] -through $select_pins -fall_to [get_clocks tx_fclk]
set_multicycle_path -1 -hold -fall_from [get_ports core_clk] -through $select_pins -fall_to [get_clocks tx_fclk]

# Asynchronous resets
# Bound each reset pin to one nominal clock period into its synchronizers. The pins are asserted
# at any time, so hold and removal are not checked.
set reset_pins [get_ports {core_rst_n rx_rst_n*}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
