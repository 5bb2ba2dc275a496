# Gives the functional SS model as the shift one, as a model written from the functional constraints would be.
cp --remove-destination "$1/crb_slow.lib" "$1/crb_shift_slow.lib"
