# Leaves out the FF shift model, as a views folder written without make views-shift at that corner.
rm "$1/crb_shift_fast.lib"
