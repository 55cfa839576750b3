# ----------------------------------------------------------------------------
# dpd_eco1.toml : sign-off configuration of release 1.1, the hold-margin ECO
# on the final database of release 1.0
# ----------------------------------------------------------------------------

# The same limits, modes and settings as release 1.0 (dpd.toml)
include = ["signoff/dpd.limits.toml", "signoff/dpd.settings.toml", "signoff/dpd.modes.toml"]

# The design description of release 1.0: the ECO changes no logic
design = "design.json"

# The ECO's build folder, and the release 1.0 flow build that it starts from
[vars]
flow  = "build/eco1"
start = "build/flow"

# The netlist of synthesis is release 1.0's: the ECO changes no logic
[files]
synth = "$start/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ============================================================================
# What the ECO keeps
# ============================================================================

[frozen]
start  = "$start/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
reason = "a hold ECO on the released database: the integrator keeps the pins, outline, clock trees, logic and the placement of every release 1.0 cell; only new hold buffers are placed"

# ============================================================================
# Goals of release 1.1
# ============================================================================

# Hold at least +10 ps in both modes at the fast corner
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# Setup gives back at most 10 ps of release 1.0's +99.9 ps at the slow corner
[[goal]]
figure = "setup_slack_ns"
min    = 0.090

# Area and power grow only by what the hold buffers need. The repair puts a
# BUFx2 (0.087 um2) at each endpoint under +12 ps and each RAM input under
# +18 ps, about 1,000 of them in release 1.0, and a second or third where one
# falls short: 1.5% of release 1.0's 7,986.4 um2 of cells allows 1.4 buffers
# an endpoint. The buffers sit on short paths that toggle with their data; a
# first run with 879 of them (eco1-r1) added 0.12 mW to release 1.0's
# 48.55 mW at the workload, and 1% allows four times that.
[[goal]]
figure = "cell_area_um2"
max    = 8106.2

[[goal]]
figure = "power_mw"
max    = 49.04
