source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_scan_input.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# The ECO spare groups were laid out FIRM for placement (spares.tcl); from here they move like
# any cell, so that the tree's and the repairs' legalization may shift them.
set unfixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr unfixed
    }
}
utl::info FLW 995 "$unfixed FIRM spare cells made PLACED."

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# LEGALIZATION
# The stitch script buffers its own long nets. A full repair_design here spent over ten
# minutes on the placement's own buffer trees and is left to the stages that own them.
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
