# Adds a tap cell to the netlist, which has no Liberty view.
sed '/^endmodule/i\ TAPCELL_ASAP7_75t_R tap_case ();' "$1/crb.v" > "$1/crb.v.case" && mv "$1/crb.v.case" "$1/crb.v"
