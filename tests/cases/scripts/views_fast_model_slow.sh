# Gives the SS model as the FF one, as a session with both corners loaded did to the clock-to-output.
cp --remove-destination "$1/crb_slow.lib" "$1/crb_fast.lib"
