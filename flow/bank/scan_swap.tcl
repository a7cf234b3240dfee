source flow/common/load_stage.tcl

# SCAN FLOPS
# Every flip-flop becomes its scan twin (sg13g2_dfrbp_1 to sg13g2_sdfrbp_1),
# with the same name and nets. The scan data and enable pins stay open until
# the chains are stitched after global placement. This runs before the power
# grid is built.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match "sg13g2_sdf*" $name]} continue
    set twin_name [regsub {^sg13g2_df} $name sg13g2_sdf]
    set twin [$db findMaster $twin_name]
    if {$twin_name eq $name || $twin eq "NULL"} {
        error "register [$inst getName] of $name has no scan twin"
    }

    set inst_name [$inst getName]
    set twin_inst [odb::dbInst_create $block $twin "${inst_name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    $twin_inst rename $inst_name
    incr swapped
}
puts "scan swap: $swapped registers now scan flip-flops"

source flow/common/save_stage.tcl
