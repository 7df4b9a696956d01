# Functional mode: core clock at 800 MHz. Times in ps, loads in fF.
# A speed grade sets vlsu_grade, its period and port budgets, before it sources this file.
set vlsu_budget [dict create period 1250 sc 810 vi 560 rf 500 l2 625 test 625]
if {[info exists vlsu_grade]} { set vlsu_budget $vlsu_grade }
set vlsu_period [dict get $vlsu_budget period]
source [file join [file dirname [info script]] vlsu_common.sdc]

# Scan enable is held low in functional operation, so the scan inputs of the flops and the
# test pins of the clock gates are not timed in this mode.
set_case_analysis 0 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scalar ordering port, west
set_input_delay {*}$outside -max [dict get $vlsu_budget sc] [get_ports -filter "direction == input" sc_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" sc_*]
set_output_delay {*}$outside -max [dict get $vlsu_budget sc] [get_ports -filter "direction == output" sc_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" sc_*]

# vector issue, north
set_input_delay {*}$outside -max [dict get $vlsu_budget vi] [get_ports -filter "direction == input" vi_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" vi_*]
set_output_delay {*}$outside -max [dict get $vlsu_budget vi] [get_ports -filter "direction == output" vi_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" vi_*]

# register file port, south
set_input_delay {*}$outside -max [dict get $vlsu_budget rf] [get_ports -filter "direction == input" rf_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" rf_*]
set_output_delay {*}$outside -max [dict get $vlsu_budget rf] [get_ports -filter "direction == output" rf_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" rf_*]

# L2 link, east
set_input_delay {*}$outside -max [dict get $vlsu_budget l2] [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" l2_*]
set_output_delay {*}$outside -max [dict get $vlsu_budget l2] [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" l2_*]

# reset and scan pins, north
set_input_delay {*}$outside -max [dict get $vlsu_budget test] [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max [dict get $vlsu_budget test] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
