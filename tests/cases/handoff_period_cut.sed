s/^create_clock -name clk -period 1000\.000000 /create_clock -name clk -period 900.000000 /
