# Sample port register release

# Free the fixed port registers, so that legalization after the placer can
# move them off taps and onto free sites
set count 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$instance getPlacementStatus] eq "FIRM" && [$master isSequential] && ![$master isBlock]} {
    $instance setPlacementStatus PLACED
    incr count
  }
}
puts "Released $count port registers for legalization"
