# ==========================================================================
# floorplan_faults.tcl    Placed design with known floorplan faults
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

open_stage place
set block [ord::get_db_block]

# Memory turned so its pins face away from the channel
set memory [macro_of_wrapper u_samp0]
$memory setPlacementStatus PLACED
$memory setOrient R0
$memory setPlacementStatus FIRM

# AFE strobe and host valid pads trade sides
set west_pad [pad_of_port afe_conv]
set east_pad [pad_of_port host_valid]
set west_place [list [$west_pad getLocation] [$west_pad getOrient]]
set east_place [list [$east_pad getLocation] [$east_pad getOrient]]
foreach {pad place} [list $west_pad $east_place $east_pad $west_place] {
    $pad setPlacementStatus PLACED
    $pad setLocationOrient [lindex $place 1]
    $pad setLocation {*}[lindex $place 0]
    $pad setPlacementStatus FIRM
}

# A lockup latch taken out, so a chain changes clock tree unlatched
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lockup_cell} {
        set input_net [[$inst findITerm D] getNet]
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $inst
        break
    }
}

# Signals allowed up to TopMetal1
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]

save_stage place_faulty
