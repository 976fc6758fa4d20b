# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name reg_clk -period 1882 [get_ports reg_clk]
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_input_transition 20 [all_inputs]
set_load 5 [all_outputs]

# DERATES
# The functional mode's derates. The fakeram macros are only seen in the flat netlist.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells -quiet {*/fakeram7_64x21 */fakeram_256x128 */fakeram7_64x256}]
if {[llength $macros]} {
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
}

# DMA STREAMS (clk)
set dma_in [get_ports -filter "direction == input" dma_*]
set dma_out [get_ports -filter "direction == output" dma_*]
set_input_delay -clock clk -max 375 $dma_in
set_input_delay -clock clk -min 0 $dma_in
set_output_delay -clock clk -max 375 $dma_out
set_output_delay -clock clk -min 0 $dma_out

# AXI4 MASTER (clk)
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay -clock clk -max 470 $axi_in
set_input_delay -clock clk -min 0 $axi_in
set_output_delay -clock clk -max 470 $axi_out
set_output_delay -clock clk -min 0 $axi_out

# AXI4-LITE AND INTERRUPT (reg_clk)
set axil_in [get_ports -filter "direction == input" axil_*]
set axil_out [get_ports -filter "direction == output" {axil_* irq}]
set_input_delay -clock reg_clk -max 850 $axil_in
set_input_delay -clock reg_clk -min 0 $axil_in
set_output_delay -clock reg_clk -max 850 $axil_out
set_output_delay -clock reg_clk -min 0 $axil_out

# SCAN PORTS (clk)
set_input_delay -clock clk -max 470 [get_ports scan_in*]
set_input_delay -clock clk -min 0 [get_ports scan_in*]
set_output_delay -clock clk -max 470 [get_ports scan_out*]
set_output_delay -clock clk -min 0 [get_ports scan_out*]

# RESETS
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
