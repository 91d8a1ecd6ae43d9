read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# every a22oi cell removed, which leaves the outline some three points below its utilization
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_a22oi_1"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "sparse_outline: $removed cells removed"
if {!$removed} {
  error "sparse_outline: no sg13g2_a22oi_1 cell to remove"
}
write_db $::env(BAD_DB)
