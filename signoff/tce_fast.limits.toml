# Tensor compression engine, 1.2 GHz grade of the base with overlapped expand commands: the specification's limits.
# Stands alone, because its clock periods differ from those of tce.limits.toml.
kind = "block"
kit = "asap7"
cells = 92000                      # ceiling: twice the planned 46,000 of the base

[limits]
ir_drop_pct = 3.0                  # static, per rail

[routing]
top_layer = "M7"                   # signals on M1-M7
top_supply_layer = "M9"            # power on M8-M9

# SRAM power of the specification, scaled from 1.0625 to 1.2 GHz.
[power]
macro_mw.fakeram_256x128 = 4.52    # header lines and reorder buffer
macro_mw.fakeram7_64x256 = 3.39    # write staging
macro_mw.fakeram7_64x21 = 0.565    # header tags

# Core clock 1.2 GHz, register clock divided by two, scan shift 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface, at the share of the period that the 1.0625 GHz budgets give: DMA 40%, NoC 50%, AXI4-Lite 45%.
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.332]
output_ns = [0.0, 0.332]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name = ["axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.752]
output_ns = [0.0, 0.752]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput from the workload run of the testbench, with the NoC at 200 ns (240 cycles).
[[goal]]
figure = "bench_compress_blocks_per_cycle"
min = 0.95

# Fetch within 90% of tags x 256 bytes per 200 ns, at most the read channel's 32 bytes a cycle.
[[goal]]
figure = "fetch_share_of_bound"
value = "bench_fetch_bytes_per_cycle / min(32, bench_read_tags * 256 * 0.833 / 200)"
min = 0.9

# One block a cycle, or 90% of what that fetch bound allows for the workload's bytes a block.
[[goal]]
figure = "expand_share_of_target"
value = "bench_expand_blocks_per_cycle / min(0.95, 0.9 * min(32, bench_read_tags * 256 * 0.833 / 200) / bench_expand_bytes_per_block)"
min = 1.0

# A header hit issues its read address within 8 cycles of the command's acceptance.
[[goal]]
figure = "bench_hit_address_cycles"
max = 8

# Back-to-back 16-block expands at the 1.1 rate in time: 0.4 blocks a cycle at 0.941 ns is 0.354 at 0.833 ns.
[[goal]]
figure = "bench_short_expand_blocks_per_cycle"
min = 0.354

# The 1.0 outline: 48% utilization of the drop's scan-inserted netlist, about 1.3:1, long east-west.
[[goal]]
figure = "die_area_um2"
min = 38600
max = 38700

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35
