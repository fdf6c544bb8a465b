# a picture of a placed or routed DEF: DEF and IMAGE, with the kit's LEFs under FLOW_HOME
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef/fakeregfile_32x46.lef
read_lef $lef/fakeregfile_128x64.lef
read_def $::env(DEF)
save_image -resolution 0.1 $::env(IMAGE)
