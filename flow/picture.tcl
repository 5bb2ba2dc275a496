set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(DEF)

# The supply grid hides the cells, so it is left out.
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
