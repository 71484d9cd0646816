# the partition at the 172.8 MHz grade: the same layout as signoff/hopacq_corr.toml, timed and
# its workload run at a core clock of 5.787 ns
include = "signoff/hopacq_corr.common.toml"

[vars]
core_period = "5.787"

# the bench takes its period from the design's JSON file (the 153.6 MHz grade's); the workload
# names the grade's period ahead of it, so power counts the grade's clock
[power]
workload = "test=workload +period_ns=5.787"

# the grade's own bar: sign-off's period figure may not exceed the 172.8 MHz core clock
[[goal]]
figure = "period_ns"
max = 5.787

# every partition port is registered inside and at the top, which splits what is left of the
# core cycle after setup uncertainty evenly: 2.79 ns outside at 172.8 MHz
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.79]
output_ns = [0.0, 2.79]
driver = "sg13g2_buf_4"
load_ff = 20
