# ----------------------------------------------------------------------------
# dpd.modes.toml : modes of the dpd block at 1105.92 MHz, which releases 1.0
# (dpd.toml), 1.1 (dpd_eco1.toml) and 1.2 (dpd_eco2.toml) include
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
