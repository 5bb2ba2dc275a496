# Gives every clock net of the SS SPEF a sixth more capacitance, as the layout tool's own extraction did.
awk '
    $1 == "*NAME_MAP" { map = 1 }
    map && $1 ~ /^\*[0-9]+$/ && $2 ~ /^clknet/ { clock[$1] = 1 }
    $1 == "*D_NET" && ($2 in clock || $2 ~ /^clknet/) { $3 = sprintf("%.5f", $3 * 7 / 6); changed++ }
    { print }
    END { if (!changed) exit 1 }
' "$1/crb_slow.spef" > "$1/crb_slow.spef.case" && mv "$1/crb_slow.spef.case" "$1/crb_slow.spef"
