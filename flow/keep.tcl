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

# Keep the nets of the reset pins
# Repair once took the buffer off rx_rst_n0 and left a synchronizer on the pin itself, which breaks the rule that
# every switching port has a buffer. Other pins stay free, so that slew repair can buffer long pin nets.
set_dont_touch [get_nets -of_objects [get_ports {core_rst_n rx_rst_n*}]]

# Keep the spare cells and their tie nets
# Repair would otherwise size or remove the unloaded gates and buffer the tie nets.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
