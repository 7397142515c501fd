# Scan flops
# Every dfxtp becomes an sdfxtp with its scan pins tied off. Chains are stitched after
# global placement, by location.
scan_replace

set flops 0
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdfxtp_* $master]} {
        incr flops
    } elseif {[string match sky130_fd_sc_hd__df* $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    utl::error FLW 901 "[llength $plain] flops have no scan twin, first [lindex $plain 0]"
}
utl::info FLW 902 "$flops scan flops"
