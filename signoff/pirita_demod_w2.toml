# Pirita-DEMOD two-worker derivative, 120 MHz only, with its own memories and outline
include = ["signoff/pirita_demod_w2.limits.toml", "signoff/pirita_demod_w2.feed.toml"]
design = "designs/pirita_demod_w2.json"
patience = 4

[files]
synth = "build/flow_w2/results/1_2_yosys.v"
def = "build/flow_w2/results/6_final.def"
gds = "build/flow_w2/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pirita_demod_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pirita_demod_scan.sdc"]

# power on the sustained workload
[power]
mode = "func"
workload = "test=workload"


[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"


# the preamble-absent flag's threshold one bit off, and the flag on either weak half instead of both
[[fault]]
patch = "tests/cases/faults/threshold_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/either_half.patch"
fails = "bench"

# clock gates: a held stage opened a cycle early, the item gate without the end of a cut burst,
# and the status copy's gate shut on every other handshake
[[fault]]
patch = "tests/cases/faults/product_gate_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/item_gate_no_cut.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/status_copy_shut.patch"
fails = "bench"

# the bench's core reset without its hold on burst 2, which two workers reach too late
[[fault]]
patch = "tests/cases/workers2/core_reset_no_hold.patch"
fails = "bench"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL has no chain"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[extra_bench]]
top = "network_tb"
files = ["tb/network_tb.sv"]
defines = ["BENCH_WORKERS=2"]
plusargs = ["+seed=1", "+seed=2", "+test=dense_stalls"]

[[extra_bench]]
top = "worker_tb"
files = ["tb/worker_tb.sv"]
defines = ["BENCH_WORKERS=2"]
plusargs = ["+test=stall_sweep"]

[[extra_bench]]
top = "crossing_tb"
files = ["tb/crossing_tb.sv"]
plusargs = ["+test=ordinary", "+test=long_resets", "+test=short_resets +seed=1", "+test=short_resets +seed=2", "+test=ordinary +core_period_ns=25", "+test=short_resets +seed=3 +core_period_ns=25", "+test=reset_edges", "+test=reset_edges +seed=2 +core_period_ns=25", "+test=reset_edges +seed=3 +apb_period_ns=100", "+test=short_resets +seed=4 +apb_period_ns=250", "+test=long_resets +apb_period_ns=250"]

[[extra_bench]]
top = "pirita_extra_tb"
files = ["tb/pirita_extra_tb.sv"]
defines = ["PIRITA_W2"]
plusargs = ["+test=config_iter", "+test=short_tail", "+test=status_follow", "+test=status_follow +core_period_ns=40", "+test=test_mode_reset",
  "+test=link_resets", "+test=link_resets +apb_period_ns=250"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, clocked by apb_clk, where a scan chain passes from the apb_clk flops to the clk flops"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]",
  "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
  "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
  "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]",
  "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]",
]
reason = "registers are word addressed, CONFIG holds six bits, and descriptor bits 31:20 are reserved"

# configuration and status: held words behind toggle handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_apb.u_config_sender.toggle", "u_core.u_apb.u_config_receiver.ack", "u_core.u_apb.u_status_sender.toggle", "u_core.u_apb.u_status_receiver.ack"]
reason = "toggle and acknowledge of the CONFIG and status handshakes, each into a sync_2ff in the other clock"


[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_apb.u_link_core.ask_n", "u_core.u_apb.u_link_apb.answer_n"]
reason = "ask and answer of the handshakes' link resets, each into a sync_2ff in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_apb.u_config_sender.held"]
to = ["u_core.u_apb.u_config_receiver.data_out"]
reason = "CONFIG is held in apb_clk until its toggle returns, and copied in clk one cycle after the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_apb.u_status_sender.held"]
to = ["u_core.u_apb.u_status_receiver.data_out"]
reason = "status is held in clk until its toggle returns, and copied in apb_clk one cycle after the synchronised toggle"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2"]
modes = ["func"]
reason = "rst_n asserts at once and is released through reset_sync in clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_core.u_apb_reset.stage1", "u_core.u_apb_reset.stage2"]
modes = ["func"]
reason = "apb_rst_n asserts at once and is released through reset_sync in apb_clk"

[[crossing]]
scheme = "reset"
from = ["u_core.u_apb_reset.stage2", "u_core.u_core_reset.stage2"]
to = ["u_core.u_apb.u_link_apb.u_front.stage1", "u_core.u_apb.u_link_apb.u_front.stage2", "u_core.u_apb.u_link_core.u_front.stage1", "u_core.u_apb.u_link_core.u_front.stage2"]
modes = ["func"]
reason = "either synchronized reset clears a reset_sync at each end of the CONFIG and status handshakes, which holds it until its own clock releases it; a sync_2ff after it passes both the assertion and the release to that end's flops in that end's clock (crossing_tb, test reset_edges)"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses reset_sync, so the pins drive the resets directly, and the tester holds them high during shift"
