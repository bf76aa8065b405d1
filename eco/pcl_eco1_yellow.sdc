# The new logic alone, at half the packet clock's period, with its inputs as late as they come in place: the
# event from the verdict registers hundreds of um away, the frozen read data and error after the frozen read
# mux (release 1.2: 1.2 ns and more to spare at the answer registers), the decode after the frozen decode.
# Synthesis then puts each late input into the last gates before the registers.
create_clock -name pkt_clk -period 4.0 [get_ports clk]
set_input_delay 1.0 -clock pkt_clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 3.0 -clock pkt_clk [get_ports {vd_valid vd_color*}]
set_input_delay 2.5 -clock pkt_clk [get_ports {rdata_frozen* error_frozen}]
set_output_delay 0.5 -clock pkt_clk [all_outputs]
