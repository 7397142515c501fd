# Pin regions from the generated floorplan
source $::env(AISRX_FLOORPLAN)

foreach entry $::aisrx_pin_regions {
    lassign $entry edge patterns low high
    set side [dict get {west left east right south bottom north top} $edge]
    set names [lmap port [get_ports $patterns] {get_name $port}]
    set_io_pin_constraint -pin_names $names -region $side:$low-$high
    utl::info FLW 921 "[llength $names] pins on the $edge edge, $low to $high"
}
