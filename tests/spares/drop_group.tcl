# A copy of a database without one spare group, for the spare check's own test

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set group $::env(SPARE_GROUP)
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_${group}_* [$net getName]]} { odb::dbNet_destroy $net }
}
if {$removed == 0} { error "no cell of spare group $group" }
puts "removed $removed cells of spare group $group"
write_db $::env(SPARE_COPY)
