include = "signoff/l2t_bank_133.limits.toml"
design = "designs/l2t_bank_133.json"

[files]
synth = "build/l2t_bank/synth/l2t_bank.v"
def = "build/l2t_bank/final/l2t_bank.def"
gds = "build/l2t_bank/final/l2t_bank.gds"

# BANK PORT BUDGETS
# The top's share of each bank path: its register, the wire across the die and,
# on outputs, one clamp gate. The north strip sits beside the bank's north
# pins; the west end is up to 4.5 mm away, so its ports get the longer budget.
# The walker's requests come from registers beside each bank. The least input
# delays are the earliest arrivals in the top's layout, less some margin. The
# named ports come first, so that their entries bind ahead of the default.
[[timing.port]]
name = "walk_*"
modes = ["func"]
input_ns = [0.1, 2.0]

[[timing.port]]
name = "inj_*"
modes = ["func"]
input_ns = [0.2, 4.5]

[[timing.port]]
name = "tag_wr_hold"
modes = ["func"]
input_ns = [0.2, 4.5]

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.2, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "snp_rsp_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# BANK BENCH
# The bank alone, for what the top's bench cannot reach: in test mode each
# lane's synchronized reset follows the rst_n pin, and walk_ready with it.
[[extra_bench]]
top = "l2t_bank_tb"
files = ["tests/bank/l2t_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[mode]]
name = "func"
sdc = ["constraints/l2t_bank.func.sdc"]
vars = { CLOCK_PERIOD = "7.5" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/l2t_bank.scan_shift.sdc"]
vars = { CLOCK_PERIOD = "7.5" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by location after placement"


[[allow]]
what = "constant_output"
names = ["snp_rsp_data[7]"]
reason = "bit 7 of a snoop response is the invalid-packet flag, which only the snoop unit sets, so a bank drives it 0"

# PEAK WINDOW
# Power is taken over the workload's steady window alone, because the
# reset, fill and quiet phases around it would understate the peak.
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
