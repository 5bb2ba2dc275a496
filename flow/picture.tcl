set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(DEF)

# ZOOM
# AREA (x1 y1 x2 y2 in um) draws part of the die, with the nets matching HIGHLIGHT picked out.
set area {}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} { set area [list -area $::env(AREA)] }
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
    foreach pattern $::env(HIGHLIGHT) {
        select -type Net -name $pattern -highlight 0
    }
}

# The supply grid hides the cells, so it is left out.
save_image -width $::env(WIDTH) {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
