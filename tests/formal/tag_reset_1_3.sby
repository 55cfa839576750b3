# ----------------------------------------------------------------------------
# tag_reset_1_3.sby : tag_stage[2] reset proof on the release 1.3 copy
# ----------------------------------------------------------------------------

# proof: the reset of tag_stage[2] can be lost without any change at the
# minimum reset length. short_reset: one clk_q edge of reset, which must fail.
[tasks]
proof
short_reset

[options]
mode prove
depth 24
multiclock on

[engines]
smtbmc yices

[script]
# The mutant loads tag_stage[2] from tag_stage[1] while reset is applied
! sed -e "s/tag_stage\[2\] <= 3'b000;/tag_stage[2] <= tag_stage[1];/" correction_path.sv > correction_path_mutant.sv
! test "$(grep -c 'tag_stage\[2\] <= tag_stage\[1\];' correction_path_mutant.sv)" = 2

read_slang --no-implicit-memories --top correction_path --blackboxed-module basis_engine --blackboxed-module correction_sum --blackboxed-module halfband_decimator --blackboxed-module halfband_interpolator --blackboxed-module envelope ICGx1_ASAP7_75t_L.sv fakeram_256x64.sv clock_gate.sv sram_256x64.sv halfband_decimator.sv envelope.sv basis_engine.sv correction_sum.sv halfband_interpolator.sv correction_path.sv
script tag_cone.ys

# Ports of the cut unit, each of them wired in the check module. A register
# that joins the cone gets a port that the check would leave unconnected
# and never compare, so the count is held here.
select -assert-count 6 correction_path/i:*
select -assert-count 12 correction_path/o:*

rename correction_path correction_path_gold
design -stash gold

read_slang --no-implicit-memories --top correction_path --blackboxed-module basis_engine --blackboxed-module correction_sum --blackboxed-module halfband_decimator --blackboxed-module halfband_interpolator --blackboxed-module envelope ICGx1_ASAP7_75t_L.sv fakeram_256x64.sv clock_gate.sv sram_256x64.sv halfband_decimator.sv envelope.sv basis_engine.sv correction_sum.sv halfband_interpolator.sv correction_path_mutant.sv
script tag_cone.ys
rename correction_path correction_path_mutant
design -stash mutant

design -copy-from gold -as correction_path_gold correction_path_gold
design -copy-from mutant -as correction_path_mutant correction_path_mutant
read_verilog -formal -sv tag_reset_check_1_3.sv
short_reset: chparam -set MIN_EDGES 1 tag_reset_check_1_3
prep -top tag_reset_check_1_3

[files]
tests/formal/tag_cone.ys
tests/formal/tag_reset_check_1_3.sv
models/ICGx1_ASAP7_75t_L.sv
models/fakeram_256x64.sv
build/eco3/src/rtl/clock_gate.sv
build/eco3/src/rtl/sram_256x64.sv
build/eco3/src/rtl/halfband_decimator.sv
build/eco3/src/rtl/envelope.sv
build/eco3/src/rtl/basis_engine.sv
build/eco3/src/rtl/correction_sum.sv
build/eco3/src/rtl/halfband_interpolator.sv
build/eco3/src/rtl/correction_path.sv
