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
# Each bank's clamps take their enables from that bank's guard
# (g_south[b]/u_guard), so each bank has strategies of its own.
# test_mode also opens every clamp, so that the bank scan chains reach the pins.
set_isolation iso_tag_inputs -domain PD_TAG -applies_to inputs -no_isolation

foreach bank {0 1 2 3} {
    set clamp "g_south\[$bank\]/u_clamp"
    set port_outputs {req_credit rsp_valid rsp_core rsp_data snp_rsp_valid snp_rsp_data dcmd_valid dcmd_data scan_out}
    set control_outputs {walk_ready stat_repair_count stat_upset}

    set_isolation iso_tag_port_$bank -domain PD_TAG -applies_to outputs -location parent \
      -isolation_supply_set SS_TOP \
      -isolation_signal "tag_iso\[$bank\]" -isolation_sense high \
      -clamp_value 0 \
      -elements [lmap output $port_outputs {string cat u_bank$bank/ $output}] \
      -instance [lmap output $port_outputs {list $clamp u_bank$bank/$output}]

    # walk_ready and the status are enabled earlier, in INIT, so that the invalidate walk can run
    set_isolation iso_tag_control_$bank -domain PD_TAG -applies_to outputs -location parent \
      -isolation_supply_set SS_TOP \
      -isolation_signal "tag_iso_ctl\[$bank\]" -isolation_sense high \
      -clamp_value 0 \
      -elements [lmap output $control_outputs {string cat u_bank$bank/ $output}] \
      -instance [lmap output $control_outputs {list $clamp u_bank$bank/$output}]

    # an isolated bank holds no core work, so its idle flag clamps to 1
    set_isolation iso_tag_idle_$bank -domain PD_TAG -applies_to outputs -location parent \
      -isolation_supply_set SS_TOP \
      -isolation_signal "tag_iso_ctl\[$bank\]" -isolation_sense high \
      -clamp_value 1 \
      -elements [list u_bank$bank/stat_core_idle] \
      -instance [list [list $clamp u_bank$bank/stat_core_idle]]
}
