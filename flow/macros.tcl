# Macros, keep-outs and channel blockages from the generated floorplan
source $::env(AISRX_FLOORPLAN)

proc macro_matching {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# Macros
foreach entry $::aisrx_macros {
    lassign $entry name master pattern x y orient
    set inst [macro_matching $pattern $master]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 912 "$name: [$inst getName] $orient at $x $y"
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        utl::error FLW 913 "macro [$inst getName] has no place in the floorplan"
    }
}

# Keep-outs on pin sides, narrow strips and the south channel
foreach box [concat $::aisrx_hard_blockages $::aisrx_channel_blockages] {
    create_blockage -region $box
}

# Gaps between macros, and the buffer bands under banks with a south read port, which only
# their buffers fill (flow/tapcell.tcl)
foreach box $::aisrx_soft_blockages {
    create_blockage -region $box -soft
}
foreach band $::aisrx_buffer_bands {
    create_blockage -region [lrange $band 0 3] -soft
}
