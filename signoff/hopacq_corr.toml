include = "signoff/hopacq_corr.limits.toml"
design = "designs/hopacq_corr.json"

[files]
synth = "build/hopacq_corr/1_synth.v"
def = "build/hopacq_corr/9_finish.def"
gds = "build/hopacq_corr/9_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/hopacq_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hopacq_corr.shift.sdc"]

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

# every partition port is registered inside and at the top, which splits the core cycle evenly
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.15]
output_ns = [0.0, 3.15]
driver = "sg13g2_buf_4"
load_ff = 20

# in shift the top adds up to 10 ns of its wiring to the tester's 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20
