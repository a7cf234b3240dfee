source flow/common/load_stage.tcl

# SUPPLY NETS
# Inside the bank the rails are VDD and VSS. The top ties the bank's VDD pins
# to the switched rail.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails on Metal1 rise straight to the TopMetal1 straps, which are the
# bank's supply pins. Metal5 straps would run parallel to the rails and block
# their via stacks, so Metal5 is used over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 12.5
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# Each copy's supply pins run up and down on Metal4, so Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram -cells $::env(SRAM) -voltage_domains CORE -halo $::env(BANK_SRAM_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PINS
# Rails and straps that reach the die's edge also become pin shapes. Only the
# TopMetal1 straps stay, so that the top joins the bank from above alone.
set block [ord::get_db_block]
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    foreach old_pin [$bterm getBPins] {
        set pin [odb::dbBPin_create $bterm]
        foreach box [$old_pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ne $::env(SUPPLY_PIN_LAYER)} continue
            odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        $pin setPlacementStatus FIRM
        odb::dbBPin_destroy $old_pin
    }
}

# CHECKS
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
puts "CHECK PASS supply grids VDD and VSS reach every cell and SRAM pin"

source flow/common/save_stage.tcl
