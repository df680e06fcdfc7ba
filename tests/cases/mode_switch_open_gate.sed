# enable of clk_a's gate in the clock mux tied high, so clk_b is or-ed onto a running clk_a
s/\.ENA(\\clock_mux\.source_enable\[0\] )/.ENA(1'b1)/
