source $::env(PROJECT_ROOT)/flow/plan.tcl

# ROWS IN CHANNELS
# The hard blockages over the pin channels keep cells out, but taps and end caps follow the rows, so the
# rows are cut there too.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
        if {[$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$row_box yMin]
        set origin [$row_box xMin]
        set east_start [expr {$origin + int(ceil(double([$box xMax] - $origin) / $site_width)) * $site_width}]
        set pieces [list $origin [$box xMin] $east_start [$row_box xMax]]
        odb::dbRow_destroy $row
        foreach {left right} $pieces suffix {_west _east} {
            set sites [expr {($right - $left) / $site_width}]
            if {$sites > 0} {
                odb::dbRow_create $block $name$suffix $site $left $y $orient HORIZONTAL $sites $site_width
            }
        }
    }
}

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo
