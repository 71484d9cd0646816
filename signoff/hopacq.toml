# the top at the 153.6 MHz grade
include = "signoff/hopacq.common.toml"

# the partition's views from its routed database; a placed top is checked with -D partition=build/hopacq_corr/abstract
[vars]
partition = "build/hopacq_corr/views"
# the top's final stage; a metal-only change adds a later one (integration notes, metal-only changes)
top_layout = "9_finish"
core_period = "6.51"
# the partition's sign-off run at the same grade, whose report gives its power and level verdict
partition_run = "build/signoff/hopacq_corr-final"

# scan data ports are idle in func and keep half a core cycle outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.2]
