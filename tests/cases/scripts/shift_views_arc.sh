# Makes the late clock-to-output arc of scan_out[0] in the SS shift model 30 ps slower, one arc of the model.
awk '
    /^    pin\("scan_out\[0\]"\)/ { pin = 1 }
    pin && /^      timing\(\)/ { group++ }
    pin && group == 2 && /cell_rise\(/ { rise = 1 }
    rise && /^ values|^ "/ {
        line = $0
        while (match(line, /[0-9]+\.?[0-9]*/)) {
            printf "%s%.2f", substr(line, 1, RSTART - 1), substr(line, RSTART, RLENGTH) + 30
            line = substr(line, RSTART + RLENGTH)
        }
        print line
        changed++
        next
    }
    rise && /^        }/ { rise = 0; pin = 0 }
    { print }
    END { if (!changed) exit 1 }
' "$1/crb_shift_slow.lib" > "$1/crb_shift_slow.lib.case" && mv "$1/crb_shift_slow.lib.case" "$1/crb_shift_slow.lib"
