# Shift's port budgets again, once scan_en is held at 0. The SDC measures the mean arrival with
# scan_en at 1, where this OpenSTA passes no edge through a clock gate, so it takes the mean over the
# ungated registers alone (run r39 at FF: reference store[1].store_column.hit[12] at 193.4 ps, where
# sign-off's is a gated register at 219.8 ps), and the hold rounds read s_axi_rdata[9] 26 ps better
# than sign-off did. These lines repeat the port budgets of constraints/shift.sdc.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [concat [get_ports {link_data* scan_in*}] [get_ports s_axi_* -filter "direction == input"]]
set data_outputs [concat [get_ports {pix_* cfg_irq scan_out*}] [get_ports s_axi_* -filter "direction == output"]]
set_input_delay {*}$scan_outside -max 5000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 5000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs
puts "shift budgets: $scan_outside"
