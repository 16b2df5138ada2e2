# Parts of the clock network and pin paths that later steps keep

# Keep the hand-built clock cells, the DDR cells and the wires between the pins and their registers or cells.
# A repair buffer on a receive data net would move that bit against its lane's clock.
set_dont_touch [get_cells [concat $::env(DDR_LEAF_BUFFER_NAME) u_rx_lane*.capture_clock_buffer u_rx_lane*.lane_clock_buffer]]
set_dont_touch [get_cells $::env(DDR_OUTPUT_CELLS)]
set_dont_touch [get_nets -of_objects [get_ports {rx_data* rx_frame* rx_parity* tx_data* tx_fclk}]]
set_dont_touch [get_cells {u_rx_lane*.delay_* u_link_tx.*_port_buffer}]
set_dont_touch [get_nets -of_objects [get_cells u_rx_lane*.delay_*]]
set_dont_touch [get_nets u_link_tx.*_port]
set_dont_touch [get_cells scan_delay_*]

# Keep the net of every other input pin
# Repair once took the buffer off rx_rst_n0 and left a synchronizer on the pin itself, which breaks the rule that
# every switching port has a buffer.
set clock_ports [get_ports [concat $::env(CORE_CLOCK) rx_fclk*]]
set_dont_touch [get_nets -of_objects [delete_from_list [all_inputs] $clock_ports]]
