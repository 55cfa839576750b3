# ----------------------------------------------------------------------------
# dpd.toml : sign-off configuration of the dpd block, release 1.0
# ----------------------------------------------------------------------------

# The specification's limits and goals, and the settings that every
# configuration of the block shares
include = ["signoff/dpd.limits.toml", "signoff/dpd.settings.toml", "signoff/dpd.modes.toml"]

# The design description of release 1.0: rtl/ and the bench
design = "design.json"

# Flow build folder; another run's folder is chosen with -D flow=...
[vars]
flow = "build/flow"

# Databases of the last flow stage; --early takes the placed one instead
[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ============================================================================
# Faults of release 1.0's RTL
# ============================================================================

# Each is planted in rtl/ of the copy, and the test named must fail

# CAPTURE_DONE is set in every cycle of a running capture instead of once its
# output record is complete; STATUS read through the capture shows it
[[fault]]
name    = "capture_done_early"
patch   = "eco/faults/capture_done_early.patch"
build   = "rm -rf build/capture"
command = "make capture-status"
says    = "CAPTURE STATUS FAIL"
