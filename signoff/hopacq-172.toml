# the top at the 172.8 MHz grade
# (the same layout as signoff/hopacq.toml, timed and its workload run at a core clock of 5.787 ns)
include = "signoff/hopacq.common.toml"

# the partition's views from its routed database; a placed top is checked with -D partition=build/hopacq_corr/abstract
[vars]
partition = "build/hopacq_corr/views"
# the top's final stage; a metal-only change adds a later one (integration notes, metal-only changes)
top_layout = "9_finish"
core_period = "5.787"
# the partition's sign-off run at the same grade, whose report gives its power and level verdict
partition_run = "build/signoff/hopacq_corr-172-final"

# the bench takes its period from the design's JSON file (the 153.6 MHz grade's); the workload
# names the grade's period ahead of it, so power counts the grade's clocks
[power]
workload = "test=workload +period_ns=5.787"

# the grade's own bars: sign-off's period figures may not exceed the 172.8 MHz core clock and
# the 86.4 MHz control clock
[[goal]]
figure = "period_ns"
max = 5.787

[[goal]]
figure = "period_clk_ctrl_ns"
max = 11.574

# scan data ports are idle in func and keep half a core cycle outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.8]
