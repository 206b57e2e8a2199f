# ==========================================================================
# layout_faults.tcl    Placed design with an overlap and a loose supply
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

open_stage place
set block [ord::get_db_block]

# Image memory moved onto its neighbour
set moved [macro_of_wrapper u_img1]
set below [[macro_of_wrapper u_img0] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [[$moved getBBox] xMin] [expr {[$below yMax] - 10000}]
$moved setPlacementStatus FIRM

# One cell's ground pin left off its net
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        [$inst findITerm VSS] disconnect
        break
    }
}

save_stage place_loose
