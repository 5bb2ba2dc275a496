# Leaves the core_idle flop with its scan input open, so its chain breaks there.
/ \\core_idle\$[^ ]* *(/,/;/s/\.SI([^)]*)/.SI()/
