# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
# The tester drives reg_clk at the shift rate in step with clk, so both clocks are timed as one synchronous pair.
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode selects the scan inputs of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have a typical view only, so they carry twice the derate of the kit cells.
foreach macro {fakeram7_64x21 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# CORE DOMAIN PORTS (clk)
set core [at_mean_arrival clk]
set core_in [get_ports -filter "direction == input" {dma_* axi_* scan_*}]
set core_out [get_ports -filter "direction == output" {dma_* axi_* scan_*}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# REGISTER DOMAIN PORTS (reg_clk)
set register [at_mean_arrival reg_clk]
set register_in [get_ports -filter "direction == input" axil_*]
set register_out [get_ports -filter "direction == output" {axil_* irq}]
set_input_delay {*}$register -max 5000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 5000 $register_out
set_output_delay {*}$register -min 0 $register_out
