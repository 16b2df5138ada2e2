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

# Keep the receive capture registers at their threshold
# They and their delay cells set the receive skew, so no threshold swap or sizing may touch them.
set_dont_touch [get_cells u_rx_lane*.capture_*]

# Keep the transmit launch paths as synthesis built them
# Repair put two inverters behind the falling-edge launch registers at 1.0 ns, which moved those pins in the
# transmit window. The gates and nets from each launch register to its DDR output cell stay as the clock
# structure step built them.
foreach pin [get_pins -of_objects [get_cells $::env(DDR_OUTPUT_CELLS)] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {A2 B2}} { continue }
  set net [get_nets -of_objects $pin]
  # The forwarded clock's cell takes the scan-mode enable, which spans the core and stays free for slew repair.
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1} { continue }
  set_dont_touch $net
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_property [get_property $cell liberty_cell] is_sequential]} { continue }
    set_dont_touch $cell
    # Of the gate's inputs only the register's net is kept.
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set input_net [get_nets -of_objects $input]
      foreach source [get_pins -of_objects $input_net -filter "direction == output"] {
        if {[get_property [get_property [get_cells -of_objects $source] liberty_cell] is_sequential]} {
          set_dont_touch $input_net
        }
      }
    }
  }
}

# Keep the nets of the reset pins
# Repair once took the buffer off rx_rst_n0 and left a synchronizer on the pin itself, which breaks the rule that
# every switching port has a buffer. Other pins stay free, so that slew repair can buffer long pin nets.
set_dont_touch [get_nets -of_objects [get_ports {core_rst_n rx_rst_n*}]]

# Keep the spare cells and their tie nets
# Repair would otherwise size or remove the unloaded gates and buffer the tie nets.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
