# ---------------------------------------------------------------------------
# stage_regions_release.tcl : staging regions removed, then spare cells
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# The regions only steer global placement. Left in, they would keep
# legalization, port and tree buffers and later repairs out of the rows
# beside the staging banks' pins.
foreach key $::env(STAGE_REGIONS) {
    set region [$block findRegion stage_$key]
    if {$region eq "NULL"} {
        utl::error FLW 93 "region stage_$key is missing after global placement"
    }
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}
puts "stage_regions: strips removed, [llength [$block getRegions]] regions left"

source [file join [file dirname [info script]] spare_cells.tcl]
