foreach blockage $::memory_pin_blockages {
  odb::dbObstruction_destroy $blockage
}
puts "route finish: [llength $::memory_pin_blockages] pin blockages removed"
