# A copy of a database with one synchronizer's second stage moved 100 um, for the synchronizer check's own test

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance $::env(MOVED_STAGE)
set moved ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string equal -length [string length $instance.q] $instance.q $name] && [$inst findITerm CLK] ne "NULL"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} { error "no second stage of $instance" }
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 100 * $dbu}] $y
puts "moved [$moved getName] by 100 um east"
write_db $::env(MOVED_COPY)
