# Swaps the names of a west and an east input in the abstract, so that each stands on the wrong edge.
sed -e '/^  PIN cpl_tvalid$/,/^  END cpl_tvalid$/s/cpl_tvalid/req_valid_swapped/' \
    -e '/^  PIN req_valid$/,/^  END req_valid$/s/req_valid/cpl_tvalid/' \
    -e 's/req_valid_swapped/req_valid/' "$1/crb.lef" > "$1/crb.lef.case" && mv "$1/crb.lef.case" "$1/crb.lef"
