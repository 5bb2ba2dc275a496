# Blocks M8 over the whole outline again, as the abstract did before the supply layers were opened.
size=$(awk '$1 == "SIZE" { print $2, $4; exit }' "$1/crb.lef")
sed "/^    LAYER M8 ;\$/a\\     RECT  0 0 ${size% *} ${size#* } ;" "$1/crb.lef" > "$1/crb.lef.case" && mv "$1/crb.lef.case" "$1/crb.lef"
