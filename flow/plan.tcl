set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# OUTLINE
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# MACROS
# The data buffer's 256x256 macros and the tag context's 256x32 macros, found by master.
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { lappend data_macros $inst }
        fakeram7_256x32 { lappend tag_macros $inst }
    }
}
if {[llength $data_macros] != 8 || [llength $tag_macros] != 4} {
    error "expected 8 fakeram7_256x256 and 4 fakeram7_256x32, found [llength $data_macros] and [llength $tag_macros]"
}
set data_width [microns [[[lindex $data_macros 0] getMaster] getWidth]]
set data_height [microns [[[lindex $data_macros 0] getMaster] getHeight]]
set tag_width [microns [[[lindex $tag_macros 0] getMaster] getWidth]]
set tag_height [microns [[[lindex $tag_macros 0] getMaster] getHeight]]

# MARGINS
# A bank's two macros face each other across its pin channel. 24 um carries the 1,046 pins of a bank on
# M3, M5 and M7 with room for derating; a tag-context pair has 150 pins and opens at both ends.
set halo 2.0
set bank_channel 24.0
set tag_channel 8.0

# MACRO ROWS
# Banks 0 and 1 along the north edge, 2 and 3 along the south edge, each row flush with the west edge. The
# width left over goes to a strip at the east end of each row, which carries the AHB pins down to the
# logic band in the north and stays almost empty in the south.
set bank_width [expr {2 * $data_width + $bank_channel}]
set row_width [expr {2 * $bank_width + 2 * $halo}]
set strip_width [expr {$core_right - $core_left - $row_width}]
if {$strip_width < 2 * $halo} {
    error "the core is [expr {$core_right - $core_left}] um wide and the macro rows need $row_width um"
}
set north_row_y [expr {floor(($core_top - $data_height - $core_bottom) / $row_height) * $row_height + $core_bottom}]
set south_row_y $core_bottom
proc bank_x {bank} {
    upvar core_left core_left bank_width bank_width halo halo
    expr {$core_left + ($bank % 2) * ($bank_width + 2 * $halo)}
}
proc bank_y {bank} {
    upvar north_row_y north_row_y south_row_y south_row_y
    expr {$bank < 2 ? $north_row_y : $south_row_y}
}

# LOGIC BAND
set band_bottom [expr {$south_row_y + $data_height + $halo}]
set band_top [expr {$north_row_y - $halo}]
set band_middle [expr {($band_bottom + $band_top) / 2}]

# TAG CONTEXT
# Two facing pairs back to back in the middle of the band.
set tag_pair_width [expr {2 * $tag_width + $tag_channel}]
set tag_block_width [expr {2 * $tag_pair_width + 2 * $halo}]
set tag_left [expr {($core_left + $core_right - $tag_block_width) / 2}]
set tag_bottom [expr {round(($band_middle - $tag_height / 2 - $core_bottom) / $row_height) * $row_height + $core_bottom}]

# DATA BUFFER ORIENTATION
proc data_orientation {bank half} {
    if {$bank < 2} {
        return [expr {$half == 0 ? "R180" : "MX"}]
    }
    expr {$half == 0 ? "MY" : "R0"}
}

# DATA BUFFER BANK AND HALF
# The instance path holds the bank index, then the half as an index or as low and high, as in
# u_data_buf.u_bank2.u_high.u_macro. Half 0 (low) holds data bits 255 to 0.
proc bank_and_half {inst} {
    set name [$inst getName]
    if {![regexp {u_data_buf\D*?(\d+)(.*)$} $name -> bank rest]} {
        error "no bank index in $name"
    }
    if {[regexp {^\D*?(\d+)} $rest -> half]} {
        return [list $bank $half]
    }
    if {[regexp -nocase {low} $rest]} {
        return [list $bank 0]
    }
    if {[regexp -nocase {high} $rest]} {
        return [list $bank 1]
    }
    error "no half in $name"
}
