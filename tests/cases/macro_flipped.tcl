# a copy of a placed design with one table SRAM turned to MX, so its pins face the core edge
read_db $::env(CPS_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "[$inst getName] turned to MX"
    break
  }
}

write_db $::env(CPS_OUT)
