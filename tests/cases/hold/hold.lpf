# Pins of the hold test designs

# clock
FREQUENCY PORT "clk" 40.0 MHz;
LOCATE COMP "clk" SITE "A2";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;

# data
LOCATE COMP "data_in" SITE "B4";
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out" SITE "A23";
IOBUF PORT "data_out" IO_TYPE=LVCMOS33;
