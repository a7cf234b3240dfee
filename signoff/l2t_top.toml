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
lib = { slow = "build/l2t_bank/views/l2t_bank_slow.lib", typical = "build/l2t_bank/views/l2t_bank_typ.lib", fast = "build/l2t_bank/views/l2t_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/l2t_top.func.sdc"]

[[mode]]
name = "func_iso"
sdc = ["constraints/l2t_top.func_iso.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l2t_top.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's four chains stitched by location after placement"

[[crossing]]
scheme = "synchroniser"
from = ["tag_pwr_good", "tag_pwr_off_req"]
reason = "power-board handshake pins, asynchronous to clk"
