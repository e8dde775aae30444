# Clock period of the 1720.32 MHz grade

# Set the core period in ps, 14 x 122.88 MHz rounded down; the mode constraints and every bound of one core period follow it
set ::clk_period 581
