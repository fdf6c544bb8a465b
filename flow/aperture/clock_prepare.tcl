set block [ord::get_db_block]

# The tree builder balances memories as macros on a tree of their own, which clocks them well ahead of the
# flip-flops and costs hold buffers at every memory input. Their clock pins leave the gated clock here and
# are hung on the register tree once it is built.
set ::memory_clock_pins {}
set ::memory_clock_net ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [[$iterm getNet] getName]
    if {$::memory_clock_net ne "" && $net ne $::memory_clock_net} {
      error "clock preparation: memory clocks on two nets, $::memory_clock_net and $net"
    }
    set ::memory_clock_net $net
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock preparation: [llength $::memory_clock_pins] memory clock pins taken off $::memory_clock_net"
