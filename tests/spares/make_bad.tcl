# Damaged copy of a layout for the spare check

set odb $::env(SPARES_ODB)
set bad $::env(SPARES_BAD_ODB)
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove one spare
set inst [$block findInst spare_g001_nand0]
set tie_net [[$inst findITerm A] getNet]
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
odb::dbInst_destroy $inst
$tie_net setDoNotTouch 1

# Resize one
set inst [$block findInst spare_g002_nor1]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster NOR2x2_ASAP7_75t_L]
$inst setDoNotTouch 1

# Move one by 20 um
set inst [$block findInst spare_g003_xor0]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 20 * $dbu}] $y

# Take one input off its tie
set inst [$block findInst spare_g004_aoi220]
$inst setDoNotTouch 0
set iterm [$inst findITerm A1]
set tie_net [$iterm getNet]
$tie_net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$tie_net setDoNotTouch 1

# Add a cell under the spare prefix that the plan lacks
set stray [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] spare_g999_inv0]
$stray setLocation {*}[[$block findInst spare_g005_inv0] getLocation]
$stray setPlacementStatus PLACED

write_db $bad
puts "make_bad: wrote $bad"
