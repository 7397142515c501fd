# Placement regions
# Every unit is kept to the channels that the floorplan sized for it: channel A for the
# capture, ring, FFT, canceller and decoder, channel B and the east region for the rest.
# Left free, the placer put pieces of the decoder and lane 0 on the far side of row M, and
# their nets then crossed the row over the SRAMs, where met1 to met4 are blocked. The placer
# counts a region's area as blocked for cells outside it, so every movable cell joins one.
package require json

set block [ord::get_db_block]
set floorplan [json::json2dict [read [open $::env(AISRX_FLOORPLAN_JSON)]]]
set regions [dict get $floorplan regions]
set unit_regions [dict get $floorplan unit_regions]
set dbu [$block getDbUnitsPerMicron]

foreach {name channels} {A {A} B {B east}} {
    set region [odb::dbRegion_create $block region_$name]
    foreach channel $channels {
        foreach box [dict get $regions $channel boxes] {
            lassign $box x0 y0 x1 y1
            odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        }
    }
    $region setRegionType INCLUSIVE
    set group($name) [odb::dbGroup_create $region group_$name]
    set count($name) 0
}

foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    set name B
    dict for {prefix channels} $unit_regions {
        if {[string first $prefix $unit] == 0 && $channels eq "A"} {
            set name A
        }
    }
    $group($name) addInst $inst
    incr count($name)
}
utl::info FLW 908 "placement regions: $count(A) instances in channel A, $count(B) in channel B and the east region"
