# a picture of a placed or routed DEF: DEF and IMAGE, with the kit's LEFs under FLOW_HOME, any hardened
# blocks' in BLOCK_LEFS, the supply nets left out where SUPPLIES is 0, and RESOLUTION in um a pixel (0.1)
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef/fakeregfile_32x46.lef
read_lef $lef/fakeregfile_128x64.lef
foreach block [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $block
}
read_def $::env(DEF)
set options {}
if {[info exists ::env(SUPPLIES)] && !$::env(SUPPLIES)} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $::env(IMAGE)
