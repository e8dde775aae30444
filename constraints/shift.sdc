# Scan shift mode of leakage_canceller
set_units -time ps -capacitance fF

# Tester clocks, both from one source
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source constraints/common.sdc

# Hold test mode on
# Scan enable stays free with a budget, since the timer passes no clock edge through a clock gate whose SE is held
# at 1, which would leave every gated register untimed. Shift and capture cycles are both timed.
set_case_analysis 1 [get_ports test_mode]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# Scan enable and chains
set_input_delay {*}$core_reference -max 4000 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$core_reference -max 4000 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Stream ports at the tester's budget
set stream_inputs [get_ports {s_prach_* s_pusch_* m_clean_*} -filter "direction == input"]
set stream_outputs [get_ports {s_prach_* s_pusch_* m_clean_*} -filter "direction == output"]
set_input_delay {*}$core_reference -max 4000 $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max 4000 $stream_outputs
set_output_delay {*}$core_reference -min 0 $stream_outputs

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Crossings from pclk to clk
set register_file_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" u_control_registers.*] -filter "name == D"]

# Remove hold from pclk to clk at the D pins of the register file's scan flops, where the APB side lands. D is
# captured only with SE at 0, and then only once the synchronized request toggle shows the request, two clk edges
# or more after the bridge loaded it, which it holds until the acknowledge returns. The SI links keep their checks.
set_false_path -hold -from [get_clocks pclk] -to $register_file_data_pins
