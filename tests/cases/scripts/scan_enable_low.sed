# Ties the scan enable of the core_idle flop low, so that it takes its functional input in shift.
/ \\core_idle\$[^ ]* *(/,/;/s/\.SE([^)]*)/.SE(1'b0)/
