# Picture of a placed or routed DEF
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# cells, pins and blockages; the supply straps would hide the cells
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
