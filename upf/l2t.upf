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
# VDD is always on, and the power board switches VDD_TAG. test_mode opens every
# clamp, so VDD_TAG may be off only while test_mode is low.
add_power_state SS_TOP \
  -state ON {-supply_expr {power == {FULL_ON 1.2} && ground == {FULL_ON 0.0}} -simstate NORMAL}

add_power_state SS_TAG \
  -state ON {-supply_expr {power == {FULL_ON 1.2} && ground == {FULL_ON 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}} -simstate CORRUPT}

add_power_state PD_TOP \
  -state RUN {-logic_expr {SS_TOP == ON && SS_TAG == ON}} \
  -state TAG_OFF {-logic_expr {SS_TOP == ON && SS_TAG == OFF && test_mode == 0}} \
  -state TAG_OFF_TEST {-logic_expr {SS_TAG == OFF && test_mode == 1} -illegal}

# LEVEL SHIFTING
# both rails are 1.2 V
set_level_shifter ls_tag -domain PD_TAG -applies_to both -no_shift

# ISOLATION
# The clamps are AND and OR gates written in the RTL of l2t_top, one l2t_clamp
# instance per bank, so these strategies name them and no cell is inserted.
# Each strategy names the net that enables its clamps. Those of a bank's port
# and control outputs are the clamp's port_enable (test_mode | ~tag_iso[b])
# and control_enable (test_mode | ~tag_iso_ctl[b]), so that test mode opens
# them for the scan chains. The scan outputs are enabled by test_mode alone,
# and are clamped outside test mode whether isolated or not.
set_isolation iso_tag_inputs -domain PD_TAG -applies_to inputs -no_isolation

foreach bank {0 1 2 3} {
    set clamp "g_south\[$bank\]/u_clamp"
    set port_outputs {req_credit rsp_valid rsp_core rsp_data snp_rsp_valid snp_rsp_data dcmd_valid dcmd_data}
    set control_outputs {walk_ready stat_repair_count stat_upset}

    set_isolation iso_tag_port_$bank -domain PD_TAG -applies_to outputs -location parent \
      -isolation_supply_set SS_TOP \
      -isolation_signal $clamp/port_enable -isolation_sense low \
      -clamp_value 0 \
      -elements [lmap output $port_outputs {string cat u_bank$bank/ $output}] \
      -instance [lmap output $port_outputs {list $clamp u_bank$bank/$output}]

    # walk_ready and the status are enabled earlier, in INIT, so that the invalidate walk can run
    set_isolation iso_tag_control_$bank -domain PD_TAG -applies_to outputs -location parent \
      -isolation_supply_set SS_TOP \
      -isolation_signal $clamp/control_enable -isolation_sense low \
      -clamp_value 0 \
      -elements [lmap output $control_outputs {string cat u_bank$bank/ $output}] \
      -instance [lmap output $control_outputs {list $clamp u_bank$bank/$output}]

    # an isolated bank holds no core work, so its idle flag clamps to 1
    set_isolation iso_tag_idle_$bank -domain PD_TAG -applies_to outputs -location parent \
      -isolation_supply_set SS_TOP \
      -isolation_signal $clamp/control_enable -isolation_sense low \
      -clamp_value 1 \
      -elements [list u_bank$bank/stat_core_idle] \
      -instance [list [list $clamp u_bank$bank/stat_core_idle]]

    set_isolation iso_tag_scan_$bank -domain PD_TAG -applies_to outputs -location parent \
      -isolation_supply_set SS_TOP \
      -isolation_signal test_mode -isolation_sense low \
      -clamp_value 0 \
      -elements [list u_bank$bank/scan_out] \
      -instance [list [list $clamp u_bank$bank/scan_out]]
}
