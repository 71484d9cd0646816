# the partition at the 153.6 MHz grade
include = "signoff/hopacq_corr.common.toml"

[vars]
core_period = "6.51"

# every partition port is registered inside and at the top, which splits what is left of the
# core cycle after setup uncertainty evenly: 3.15 ns outside at 153.6 MHz
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.15]
output_ns = [0.0, 3.15]
driver = "sg13g2_buf_4"
load_ff = 20
