# Clock period of the 1474.56 MHz grade

# Set the core period in ps; the mode constraints and every bound of one core period follow it
set ::clk_period 678
