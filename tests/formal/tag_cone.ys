# ----------------------------------------------------------------------------
# tag_cone.ys : sync tag and bank state of correction_path alone
# ----------------------------------------------------------------------------

# Keep the registers that tag_stage feeds and those feeding it. The engines,
# filters and sums are cut away, since no path leads from them back into the
# tags.
hierarchy -top correction_path
proc
opt_clean
expose w:active_delay
delete -port o:* o:active_bank %d o:swap_done %d o:active_delay %d
delete t:basis_engine t:correction_sum t:halfband_decimator t:halfband_interpolator t:envelope
opt_clean -purge
delete -port i:* c:* %ci1 %d

# Every register becomes an output, so the check can compare state
expose -dff
