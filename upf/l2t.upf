upf_version 2.1

set_scope /

# SUPPLIES
# VDD_TAG has no switch in the block. The power board switches the rail, and the
# block isolates and resets the domain through its power-board handshake.
create_supply_port VDD
create_supply_port VDD_TAG
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_TAG
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_TAG -ports VDD_TAG
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_TAG -function {power VDD_TAG} -function {ground VSS}

# DOMAINS
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_TAG -elements {u_bank0 u_bank1 u_bank2 u_bank3} -supply {primary SS_TAG}

# POWER STATES
add_port_state VDD -state {ON 1.2}
add_port_state VDD_TAG -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst l2t_pst -supplies {VDD VDD_TAG VSS}
add_pst_state RUN -pst l2t_pst -state {ON ON GND}
add_pst_state TAG_OFF -pst l2t_pst -state {ON OFF GND}

# LEVEL SHIFTING
# both rails are 1.2 V
set_level_shifter ls_tag -domain PD_TAG -applies_to both -no_shift

# ISOLATION
# The clamps are AND and OR gates written in the RTL of l2t_top, one l2t_clamp
# instance per bank, so these strategies name them and no cell is inserted.
# test_mode also opens every clamp, so that the bank scan chains reach the pins.
set_isolation iso_tag_inputs -domain PD_TAG -applies_to inputs -no_isolation

set_isolation iso_tag_port -domain PD_TAG -applies_to outputs -location parent \
  -isolation_supply_set SS_TOP \
  -isolation_signal tag_iso -isolation_sense high \
  -clamp_value 0 \
  -elements {
    u_bank0/req_credit u_bank0/rsp_valid u_bank0/rsp_core u_bank0/rsp_data
    u_bank0/snp_rsp_valid u_bank0/snp_rsp_data u_bank0/dcmd_valid u_bank0/dcmd_data u_bank0/scan_out
    u_bank1/req_credit u_bank1/rsp_valid u_bank1/rsp_core u_bank1/rsp_data
    u_bank1/snp_rsp_valid u_bank1/snp_rsp_data u_bank1/dcmd_valid u_bank1/dcmd_data u_bank1/scan_out
    u_bank2/req_credit u_bank2/rsp_valid u_bank2/rsp_core u_bank2/rsp_data
    u_bank2/snp_rsp_valid u_bank2/snp_rsp_data u_bank2/dcmd_valid u_bank2/dcmd_data u_bank2/scan_out
    u_bank3/req_credit u_bank3/rsp_valid u_bank3/rsp_core u_bank3/rsp_data
    u_bank3/snp_rsp_valid u_bank3/snp_rsp_data u_bank3/dcmd_valid u_bank3/dcmd_data u_bank3/scan_out
  } \
  -instance {
    {g_south[0]/u_clamp u_bank0/req_credit} {g_south[0]/u_clamp u_bank0/rsp_valid}
    {g_south[0]/u_clamp u_bank0/rsp_core} {g_south[0]/u_clamp u_bank0/rsp_data}
    {g_south[0]/u_clamp u_bank0/snp_rsp_valid} {g_south[0]/u_clamp u_bank0/snp_rsp_data}
    {g_south[0]/u_clamp u_bank0/dcmd_valid} {g_south[0]/u_clamp u_bank0/dcmd_data}
    {g_south[0]/u_clamp u_bank0/scan_out}
    {g_south[1]/u_clamp u_bank1/req_credit} {g_south[1]/u_clamp u_bank1/rsp_valid}
    {g_south[1]/u_clamp u_bank1/rsp_core} {g_south[1]/u_clamp u_bank1/rsp_data}
    {g_south[1]/u_clamp u_bank1/snp_rsp_valid} {g_south[1]/u_clamp u_bank1/snp_rsp_data}
    {g_south[1]/u_clamp u_bank1/dcmd_valid} {g_south[1]/u_clamp u_bank1/dcmd_data}
    {g_south[1]/u_clamp u_bank1/scan_out}
    {g_south[2]/u_clamp u_bank2/req_credit} {g_south[2]/u_clamp u_bank2/rsp_valid}
    {g_south[2]/u_clamp u_bank2/rsp_core} {g_south[2]/u_clamp u_bank2/rsp_data}
    {g_south[2]/u_clamp u_bank2/snp_rsp_valid} {g_south[2]/u_clamp u_bank2/snp_rsp_data}
    {g_south[2]/u_clamp u_bank2/dcmd_valid} {g_south[2]/u_clamp u_bank2/dcmd_data}
    {g_south[2]/u_clamp u_bank2/scan_out}
    {g_south[3]/u_clamp u_bank3/req_credit} {g_south[3]/u_clamp u_bank3/rsp_valid}
    {g_south[3]/u_clamp u_bank3/rsp_core} {g_south[3]/u_clamp u_bank3/rsp_data}
    {g_south[3]/u_clamp u_bank3/snp_rsp_valid} {g_south[3]/u_clamp u_bank3/snp_rsp_data}
    {g_south[3]/u_clamp u_bank3/dcmd_valid} {g_south[3]/u_clamp u_bank3/dcmd_data}
    {g_south[3]/u_clamp u_bank3/scan_out}
  }

# walk_ready and the status are enabled earlier, in INIT, so that the invalidate walk can run
set_isolation iso_tag_control -domain PD_TAG -applies_to outputs -location parent \
  -isolation_supply_set SS_TOP \
  -isolation_signal tag_iso_ctl -isolation_sense high \
  -clamp_value 0 \
  -elements {
    u_bank0/walk_ready u_bank0/stat_repair_count u_bank0/stat_upset
    u_bank1/walk_ready u_bank1/stat_repair_count u_bank1/stat_upset
    u_bank2/walk_ready u_bank2/stat_repair_count u_bank2/stat_upset
    u_bank3/walk_ready u_bank3/stat_repair_count u_bank3/stat_upset
  } \
  -instance {
    {g_south[0]/u_clamp u_bank0/walk_ready} {g_south[0]/u_clamp u_bank0/stat_repair_count}
    {g_south[0]/u_clamp u_bank0/stat_upset}
    {g_south[1]/u_clamp u_bank1/walk_ready} {g_south[1]/u_clamp u_bank1/stat_repair_count}
    {g_south[1]/u_clamp u_bank1/stat_upset}
    {g_south[2]/u_clamp u_bank2/walk_ready} {g_south[2]/u_clamp u_bank2/stat_repair_count}
    {g_south[2]/u_clamp u_bank2/stat_upset}
    {g_south[3]/u_clamp u_bank3/walk_ready} {g_south[3]/u_clamp u_bank3/stat_repair_count}
    {g_south[3]/u_clamp u_bank3/stat_upset}
  }

# an isolated bank holds no core work, so its idle flag clamps to 1
set_isolation iso_tag_idle -domain PD_TAG -applies_to outputs -location parent \
  -isolation_supply_set SS_TOP \
  -isolation_signal tag_iso_ctl -isolation_sense high \
  -clamp_value 1 \
  -elements {u_bank0/stat_core_idle u_bank1/stat_core_idle u_bank2/stat_core_idle u_bank3/stat_core_idle} \
  -instance {
    {g_south[0]/u_clamp u_bank0/stat_core_idle} {g_south[1]/u_clamp u_bank1/stat_core_idle}
    {g_south[2]/u_clamp u_bank2/stat_core_idle} {g_south[3]/u_clamp u_bank3/stat_core_idle}
  }
