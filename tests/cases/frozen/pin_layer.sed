# Draws the scan_en pin on M3 in place of M5.
/^    - scan_en + NET scan_en /,/;$/s/+ LAYER M5 /+ LAYER M3 /
