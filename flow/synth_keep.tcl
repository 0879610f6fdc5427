# Registers kept apart

# Keep every collar's copy of the BIST broadcast registers. Flat synthesis
# otherwise merges the ten equal copies into one, which then drives all ten
# macros across the die.
setattr -set keep 1 {chnl_mbist_collar$*/t:$*dff*}
