create_clock -name core_clk -period 914.286 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
