include = "signoff/l2t_top.limits.toml"
design = "designs/l2t_top.json"

[files]
synth = "build/l2t_top/synth/l2t_top.v"
def = "build/l2t_top/final/l2t_top.def"
gds = "build/l2t_top/final/l2t_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "l2t_bank"
lef = "build/l2t_bank/views/l2t_bank.lef"
gds = "build/l2t_bank/final/l2t_bank.gds"
report = "build/signoff/l2t_bank/report.json"
lib = { slow = "build/l2t_bank/views/l2t_bank_slow.lib", typical = "build/l2t_bank/views/l2t_bank_typ.lib", fast = "build/l2t_bank/views/l2t_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/l2t_top.func.sdc"]
vars = { CLOCK_PERIOD = "8.333" }

[[mode]]
name = "func_iso"
sdc = ["constraints/l2t_top.func_iso.sdc"]
vars = { CLOCK_PERIOD = "8.333" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/l2t_top.scan_shift.sdc"]
vars = { CLOCK_PERIOD = "8.333" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's four chains stitched by location after placement"

[[crossing]]
scheme = "synchroniser"
from = ["tag_pwr_good", "tag_pwr_off_req"]
reason = "power-board handshake pins, asynchronous to clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "block reset, asserted asynchronously, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["tag_pwr_good"]
to = ["g_south[0].u_guard.loss_flag", "g_south[1].u_guard.loss_flag", "g_south[2].u_guard.loss_flag", "g_south[3].u_guard.loss_flag"]
reason = "asynchronous set of each bank's copy of the loss flag, which closes that bank's clamps without a clock; the sequencer reads the OR of the copies through u_loss_sync"


# SUPPLY TAPS
# Five TopMetal2 taps a rail along the long axis, at W/10, 3W/10, 5W/10,
# 7W/10 and 9W/10, with VSS beside each, as make top-power-sources finds them.
[power]
sources.VDD = [["TopMetal2", 600.00, 1111.28], ["TopMetal2", 1800.00, 1111.28], ["TopMetal2", 3000.00, 1111.28], ["TopMetal2", 4200.00, 1111.28], ["TopMetal2", 5400.00, 1111.28]]
sources.VDD_TAG = [["TopMetal2", 600.00, 528.21], ["TopMetal2", 1800.00, 528.21], ["TopMetal2", 3000.00, 528.21], ["TopMetal2", 4200.00, 528.21], ["TopMetal2", 5400.00, 528.21]]
sources.VSS = [["TopMetal2", 620.00, 558.21], ["TopMetal2", 620.00, 1141.28], ["TopMetal2", 1820.00, 558.21], ["TopMetal2", 1820.00, 1141.28], ["TopMetal2", 3020.00, 558.21], ["TopMetal2", 3020.00, 1141.28], ["TopMetal2", 4220.00, 558.21], ["TopMetal2", 4220.00, 1141.28], ["TopMetal2", 5420.00, 558.21], ["TopMetal2", 5420.00, 1141.28]]

# PEAK WINDOW
# Power is taken over the workload's steady window alone, because the
# reset, fill and quiet phases around it would understate the peak.
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
