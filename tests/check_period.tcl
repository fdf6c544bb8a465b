# the core clock as the placed database's constraints define it, against the grade's period
read_db $::env(DB)
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_sdc $::env(SDC)

set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  puts "period: FAIL, the constraints define no clock clk"
  exit 1
}
set period [get_property $clock period]
set sources [get_full_name [get_property $clock sources]]
puts [format "period: clk of %.1f ps on %s, the grade's %.1f ps" $period $sources $::env(PERIOD_PS)]
if {$sources ne "clk" || abs($period - $::env(PERIOD_PS)) > 0.05} {
  puts "period: FAIL"
  exit 1
}
puts "period: pass"
