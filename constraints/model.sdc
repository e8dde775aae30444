# Timing-model characterization of leakage_canceller
set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period $::clk_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Time the built tree
set_propagated_clock [all_clocks]

# Hold scan and test control off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The models carry plain cell and wire delays. Uncertainty, derates, port budgets,
# drivers and exceptions stay in the chip's constraints, which apply them to the arcs.
