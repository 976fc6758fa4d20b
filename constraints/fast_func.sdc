# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
# reg_clk is divided from clk upstream and rises on a rising edge of clk, so the two are timed as one synchronous pair.
create_clock -name reg_clk -period 1666 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode keeps every scan multiplexer on its data input.
set_case_analysis 0 [get_ports scan_en]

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

# DMA STREAMS (clk)
set core [at_mean_arrival clk]
set dma_in [get_ports -filter "direction == input" dma_*]
set dma_out [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core -max 332 $dma_in
set_input_delay {*}$core -min 0 $dma_in
set_output_delay {*}$core -max 332 $dma_out
set_output_delay {*}$core -min 0 $dma_out

# AXI4 MASTER (clk)
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 416 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 416 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# AXI4-LITE AND INTERRUPT (reg_clk)
set register [at_mean_arrival reg_clk]
set axil_in [get_ports -filter "direction == input" axil_*]
set axil_out [get_ports -filter "direction == output" {axil_* irq}]
set_input_delay {*}$register -max 752 $axil_in
set_input_delay {*}$register -min 0 $axil_in
set_output_delay {*}$register -max 752 $axil_out
set_output_delay {*}$register -min 0 $axil_out

# SCAN PORTS (clk)
# Scan data means nothing in functional mode, but the chains still join the scan pins to flops, so they are timed
# with the budget of the AXI4 master.
set_input_delay {*}$core -max 416 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 416 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asserted asynchronously and released through a two-flop synchronizer of their own domain.
# Their paths to the synchronizers are bounded to one period of that domain, and hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1666 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
