# Top databases in which the global-routing margin has no band to measure (MARGIN_FAULT)

source $::env(FLOW_DIR)/top/setup.tcl

read_db $block_dir/5_cts.odb
set block [ord::get_db_block]
set partitions [instances_of $partition_master]

switch $::env(MARGIN_FAULT) {
    partitions {
        foreach inst $partitions {
            odb::dbInst_destroy $inst
        }
    }
    rows {
        # The partitions are raised until a gap narrower than one gcell is left under the lowest
        # macro above them.
        set boxes [lmap inst $partitions { $inst getBBox }]
        set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        set north [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
        set ceiling [[$block getCoreArea] yMax]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[[$inst getMaster] isBlock] && [$box yMin] >= $north && [$box xMin] < $east && [$box xMax] > $west} {
                set ceiling [expr {min($ceiling, [$box yMin])}]
            }
        }
        set rise [expr {$ceiling - $north - [ord::microns_to_dbu 0.3]}]
        foreach inst $partitions {
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] x y
            $inst setLocation $x [expr {$y + $rise}]
            $inst setPlacementStatus $status
        }
    }
    default {
        error "margin fault: unknown fault '$::env(MARGIN_FAULT)'"
    }
}

file mkdir $::env(MARGIN_FAULT_DIR)
write_db $::env(MARGIN_FAULT_DIR)/5_cts.odb
