# Moves one used spare by a site, which the check of unchanged cells must refuse.
set inst [[ord::get_db_block] findInst spare_46_11]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
