# what both speed grades of the partition share; signoff/hopacq_corr.toml (153.6 MHz) and
# signoff/hopacq_corr-172.toml (172.8 MHz) include it and set core_period, its port budgets and goals
include = "signoff/hopacq_corr.limits.toml"
design = "designs/hopacq_corr.json"

[files]
synth = "build/hopacq_corr/1_synth.v"
def = "build/hopacq_corr/9_finish.def"
gds = "build/hopacq_corr/9_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/hopacq_corr.func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/hopacq_corr.shift.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# the bench runs the whole top, so its memories need their models here too
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after a first global placement"

# in shift the top adds up to 10 ns of its wiring to the tester's 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20
