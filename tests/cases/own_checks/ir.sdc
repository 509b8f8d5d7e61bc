# Small case of a block whose supply pins miss the feed layer

create_clock -name clk -period 7.5
