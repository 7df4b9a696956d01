# Scan shift mode: clk at 100 MHz with scan enable held high. Times in ps, loads in fF.
set vlsu_period 10000
source [file join [file dirname [info script]] vlsu_common.sdc]

# Scan enable is held high while the chains shift, so the flops take their scan inputs and the
# clock gates pass the clock through their test pins.
set_case_analysis 1 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every pin but the clock at half the period
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
