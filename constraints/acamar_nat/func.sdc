# CLOCKS
set period 943
create_clock -name clk -period $period [get_ports clk]
create_clock -name ref_clk -period 40000 [get_ports ref_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# TEST CONTROL
# Scan enable and test mode are low in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
# Timing views are written with NO_PORT_DRIVERS set, since a view would count the driver into every arc.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reference [at_mean_arrival ref_clk]

# HEADER STREAMS
set inputs [get_ports {us_in_valid us_in_data[*] ds_in_valid ds_in_data[*] us_out_ready ds_out_ready frag_ready}]
set_input_delay {*}$outside -max 380 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {us_in_ready ds_in_ready us_out_valid us_out_data[*] ds_out_valid ds_out_data[*] frag_valid frag_data[*]}]
set_output_delay {*}$outside -max 420 $outputs
set_output_delay {*}$outside -min 0 $outputs

# THROUGH BUS
set inputs [get_ports {thru_in_valid thru_in_data[*]}]
set_input_delay {*}$outside -max 330 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {thru_out_valid thru_out_data[*]}]
set_output_delay {*}$outside -max 330 $outputs
set_output_delay {*}$outside -min 0 $outputs

# PUNT STREAM
set_input_delay {*}$outside -max 520 [get_ports punt_ready]
set_input_delay {*}$outside -min 0 [get_ports punt_ready]

set outputs [get_ports {punt_valid punt_data[*] punt_last}]
set_output_delay {*}$outside -max 520 $outputs
set_output_delay {*}$outside -min 0 $outputs

# SCAN
# The chains carry nothing in functional operation, and keep the shift share of their own clock's period.
# Chain 40 is on ref_clk.
set inputs {}
set outputs {}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend inputs "scan_in\[$bit\]"
  lappend outputs "scan_out\[$bit\]"
}
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports $inputs]
set_input_delay {*}$outside -min 0 [get_ports $inputs]
set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports $outputs]
set_output_delay {*}$outside -min 0 [get_ports $outputs]

set_input_delay {*}$reference -max [expr {0.30 * 40000}] [get_ports {scan_in[40]}]
set_input_delay {*}$reference -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$reference -max [expr {0.30 * 40000}] [get_ports {scan_out[40]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[40]}]

# ASYNCHRONOUS INPUTS
# Both resets assert asynchronously and are released through reset synchronizers, and pipe_pwr_good
# enters through a two-stage synchronizer. Each is bounded to one clk period instead of timed to a clock.
set asynchronous [get_ports {rst_n ref_rst_n pipe_pwr_good}]
set_max_delay $period -from $asynchronous -ignore_clock_latency
set_false_path -hold -from $asynchronous

# CLOCK CROSSINGS
# ref_clk and clk have no phase relation. The age tick toggle and the divider's acknowledge enter clk
# through synchronizers, and the divider's request enters ref_clk through one while its setting is held,
# so both directions are bounded to one clk period.
set_max_delay $period -from [get_clocks ref_clk] -to [get_clocks clk] -ignore_clock_latency
set_max_delay $period -from [get_clocks clk] -to [get_clocks ref_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ref_clk]
