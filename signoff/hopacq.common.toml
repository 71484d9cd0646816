# what both speed grades of the top share; signoff/hopacq.toml (153.6 MHz) and signoff/hopacq-172.toml
# (172.8 MHz) include it and set core_period, the partition's sign-off run, the scan ports' budget and goals
include = "signoff/hopacq.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_ctrl"]]

[files]
synth = "build/hopacq/1_synth.v"
def = "build/hopacq/$top_layout.def"
gds = "build/hopacq/$top_layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/hopacq.func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/hopacq.shift.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "hopacq_corr"
lef = "$partition/hopacq_corr.lef"
gds = "build/hopacq_corr/9_finish.gds"
lib = { slow = "$partition/hopacq_corr_slow.lib", typical = "$partition/hopacq_corr_typ.lib", fast = "$partition/hopacq_corr_fast.lib" }
report = "$partition_run/report.json"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "only word accesses are supported, so the interface ignores the low two address bits"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a cycle where a chain passes from clk_core to clk_ctrl"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after a first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is an outside pin with no clock; it enters a three-stage synchronizer on clk_core and only the last stage resets the domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_ctrl_n"]
modes = ["func"]
reason = "the control reset is an outside pin with no clock; it enters a three-stage synchronizer on clk_ctrl and only the last stage resets the domain"

# in shift the tester strobes the functional ports like the scan ports
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "rt_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# one dwell longer than 2048 frames, about a million core cycles, and the two hopping cases of
# 96-frame dwells, about 570,000, too long for the bench's runs
[[extra_bench]]
top = "hopacq_tb"
files = ["tb/hopacq_tb.sv"]
plusargs = ["+test=long_dwell", "+test=hopping"]

# the retune queue's rule of release 1.2 must fail the bench's held-link case
[[fault]]
patch = "tests/faults/rt_queue_release_1_2.patch"
fails = "bench"

# release 1.5's register block, which acted on an access whose handshake had not taken place,
# must fail the bench's control reset cuts
[[fault]]
patch = "tests/faults/axi_handshake_release_1_5.patch"
fails = "bench"

# release 1.5's core side, which answered SLVERR to a coefficient write that a core reset met
# after the RAM write, must fail the bench's core reset sweeps
[[fault]]
patch = "tests/faults/core_answer_release_1_5.patch"
fails = "bench"

# the dwell metric of release 1.5 must fail the bench's case of two hopping nodes
[[fault]]
patch = "tests/faults/corr_dwell_release_1_5.patch"
fails = "bench:run/test=multi_node"
