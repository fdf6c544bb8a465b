set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan swap: no net on the scan enable port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

# Each DFFHQN becomes the SDFH of its size and threshold; the scan inputs stay open until the chains are
# stitched. The scan cell has two more pins, so a new instance of the same name takes the same nets.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: SDFHx${size}_ASAP7_75t_$flavour is not loaded"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]} {
    incr kept
  }
}
puts "scan swap: $swapped flip-flops swapped, $kept other sequential cells left as they are"
