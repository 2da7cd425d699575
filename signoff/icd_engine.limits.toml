# Simpsonite-ICD engine: the specification's limits

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_64x256 = 4.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# band ports: the band buffer abuts
[[timing.port]]
name = ["band_in_*", "band_out_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# coefficient stream: its decompressor sits across the cluster
[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# voxel ports
[[timing.port]]
name = ["vox_in_*", "vox_out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# register port and interrupt, on axi_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# resets, clocks and scan ports in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: cycles per super-voxel, held at the four-lane bound, which two lanes meet
[[goal]]
figure = "bench_sv_cycles"
max = 40000

# last coefficient beat accepted to first updated error word, worst over every run
[[goal]]
figure = "bench_max_update_latency"
max = 40

# outline at RTL freeze: the frozen synthesis with its scan flops and the ten macros at 53% of the core, about 2:1
[[goal]]
figure = "die_area_um2"
max = 39416
