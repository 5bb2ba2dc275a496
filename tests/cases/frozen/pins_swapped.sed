# Swaps the places of ahb_haddr[0] and ahb_haddr[1], which changes both pins and the order on the north edge.
s/^    - ahb_haddr\[0\] + NET ahb_haddr\[0\] /    - ahb_haddr_swapped + NET ahb_haddr_swapped /
s/^    - ahb_haddr\[1\] + NET ahb_haddr\[1\] /    - ahb_haddr[0] + NET ahb_haddr[0] /
s/^    - ahb_haddr_swapped + NET ahb_haddr_swapped /    - ahb_haddr[1] + NET ahb_haddr[1] /
