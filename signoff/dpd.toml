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
