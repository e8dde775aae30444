# Functional mode of leakage_canceller
set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period $::clk_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

source constraints/common.sdc

# Hold scan and test control off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# PRACH bins in
set_input_delay {*}$core_reference -max 270 [get_ports s_prach_* -filter "direction == input"]
set_input_delay {*}$core_reference -min 0 [get_ports s_prach_* -filter "direction == input"]
set_output_delay {*}$core_reference -max 270 [get_ports s_prach_* -filter "direction == output"]
set_output_delay {*}$core_reference -min 0 [get_ports s_prach_* -filter "direction == output"]

# PUSCH in
set_input_delay {*}$core_reference -max 340 [get_ports s_pusch_* -filter "direction == input"]
set_input_delay {*}$core_reference -min 0 [get_ports s_pusch_* -filter "direction == input"]
set_output_delay {*}$core_reference -max 340 [get_ports s_pusch_* -filter "direction == output"]
set_output_delay {*}$core_reference -min 0 [get_ports s_pusch_* -filter "direction == output"]

# Cleaned bins out
set_input_delay {*}$core_reference -max 305 [get_ports m_clean_* -filter "direction == input"]
set_input_delay {*}$core_reference -min 0 [get_ports m_clean_* -filter "direction == input"]
set_output_delay {*}$core_reference -max 305 [get_ports m_clean_* -filter "direction == output"]
set_output_delay {*}$core_reference -min 0 [get_ports m_clean_* -filter "direction == output"]

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Scan chains, which the case analysis above holds still
set_input_delay {*}$core_reference -max 4000 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Bound every crossing between clk and pclk to one core period; the synchronizers make hold meaningless there
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
