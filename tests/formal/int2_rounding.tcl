# ----------------------------------------------------------------------------
# int2_rounding.tcl : INT2 with one sum bit ahead of rounding cleared
# ----------------------------------------------------------------------------

yosys -import

# Both versions as the correction path builds INT2. Registers become ports
# and every other net is hidden, so that only ports and state are paired.
foreach {name source} [list gold rtl/halfband_interpolator.sv mutant $::env(MUTANT)] {
  yosys read_slang --no-implicit-memories -G TAPS=7 --top halfband_interpolator $source
  yosys hierarchy -top halfband_interpolator
  yosys proc
  yosys opt_clean
  yosys expose -dff
  yosys rename -hide w:* i:* %d o:* %d
  yosys rename halfband_interpolator $name
  yosys design -stash $name
}
yosys design -copy-from gold -as gold gold
yosys design -copy-from mutant -as mutant mutant

# Equal state and inputs give equal outputs and next state
yosys equiv_make gold mutant equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct
yosys equiv_status -assert
