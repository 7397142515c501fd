# Placement regions released after global placement
# Repair and clock buffers join no group, and the legalizer keeps cells outside a group off
# its region, which here covers every channel. Global placement has set the units' places,
# so the regions go before repair and legalization.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
utl::info FLW 929 "placement regions released"
