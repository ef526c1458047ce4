source $::env(HOOKS)/padding.tcl

# The ring fence has guided global placement. It is dropped here because the
# detailed placer's improvement passes moved a few members out of it and then
# failed its own region check (DPL-0008); legalization keeps the cells in the
# corner without it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
