# dpd: sample-rate-reduced DPD actuator

`dpd` is the digital predistortion actuator of one transmit chain. It takes one
complex 16-bit sample per `clk_f` cycle (1105.92 MHz) from crest-factor
reduction, computes a correction at a quarter of the sample rate from four
basis branches (two engines, each with an aligned and a lagging gain table in
an active and a shadow RAM bank), interpolates it back to full rate, up-mixes
it to the carrier offset and adds it to the delayed input. The block is flat in
ASAP7 with seven RAM macros, synchronous full, half and quarter-rate clocks
made by root clock gates, an AXI4-Lite register interface on `aclk` and eight
scan chains.

![Routed layout, M2 to M7](runs/layout.png)

## Release 1.0

Release 1.0 is commit 3b14f22, which added this section and the release
notes (`doc/release_notes.rst`); later commits change only comments and
records. Its figures come from closure run flow-r10 (commit
439d332) on the RTL frozen at commit 7bea935. The release changes no RTL and
no flow stage, only the hand-off SDC writer, its check and the documents.

- Sign-off: `signoff run signoff/dpd.toml --release` on flow-r10 ended in
  **SIGNOFF PASS** with `signoff/pending` empty: 29 checks passed; frozen,
  antenna, rebuilt, levels and faults were not applicable (nothing is frozen,
  rebuilt or hardened below the block, the kit has no antenna rules, no
  fault is listed) (`runs/signoff-release-r10.txt`). An earlier whole run
  with `--record` wrote the row of `runs/signoff.csv` that the record check
  compares against.
- Own checks: all eight pass on flow-r10, and each fails on its bad input
  (sixteen targets).
- Rebuild: `make release NUM_CORES=8 SIGNOFF_JOBS=8` on a fresh clone runs
  the flow to GDS, the views, `signoff run --release` and every own check.
  `make signoff` is the same without the release bars and stays the way to
  rebuild the design. At a fixed thread count the stage databases repeat
  exactly: a clean `make signoff` of commit d3aa6c2 (run release-r2) rebuilt
  every stage database and the final netlist bit for bit equal to
  flow-r10's.
- Release rebuild: `make release NUM_CORES=8 SIGNOFF_JOBS=8` on a fresh
  clone of 3b14f22 (run release-r3, about 110 minutes) ended in SIGNOFF PASS
  under the release bars with every own check passing; its sign-off figures,
  clock report and hand-off SDC check equal flow-r10's, so the figures here
  are the release's (`runs/signoff-release-r3.txt`). The clone lay where
  sign-off finds no lock to compare, so its lock check read N/A.

Closed: function and latency in every bench run; setup and hold in both
modes at the slow, typical and fast corners; clock insertion, spread and
crossing skew; routing, DRC, LVS and static drop; eight balanced scan
chains traced by a flush; the hand-off views, the self-contained SDC of each
mode and the integration notes; every finding of the plan review (R1 to
R19) with its test or run.

Open, none of them a sign-off item:

- Hold at the fast corner is +5.05 ps in both modes, at a write data pin of
  the capture-in RAM. That figure rests on the RAM's typical-only model and
  is an estimate. Flat timing at a top level can read hold inside a block a
  few ps worse.
- Figures that rest on the RAM models (slack and skew at the RAM pins, RAM
  insertion, RAM power and its share of the drop) are estimates, and the GDS
  holds no RAM layout (integration notes, figures that rest on the RAM
  models). The 10% derate on the RAMs' cell delays covers neither the spread
  between the corners nor their setup and hold checks.
- The Liberty models cannot carry hold at the outputs (one clock-to-output
  arc), so output hold must be timed flat from the netlist and SPEF. Their
  other port slacks agree with flat timing within 4.9 ps, close to the 5 ps
  tolerance of `liberty-check`.
- The hand-off SDCs name one reference pin for both corners with the budgets
  shifted to sign-off's register at each corner, within 0.19 ps of sign-off's
  port slacks (limit 0.5 ps). In shift that pin is a clock leaf buffer's
  input, since no flip-flop of flow-r10 comes within 0.46 ps at both
  corners; the budgets hold for this layout only (integration notes, hand-off
  views).
- The scan flush runs without delays; shift hold is sign-off's.
- Mutant 5 survives the bench. A formal proof shows it equal to the RTL at
  the specified minimum reset length (`make formal`), which the mutant check
  does not take as caught (29 of 30).
- The shift repair before routing judges the shift port budgets against an
  earlier reference than sign-off's and repairs more than it needs. No ECO
  round checks func again after the shift round; sign-off does.
- The clock report counts the lockup latches as registers of their launching
  tree, so its worst clk_f/clk_q pair is a shift path through chain 0's
  latch.

## State

flow-r10 is the closure run. It has a 2:1 die, eight scan chains of equal
length with lockup latches, and a hold ECO in both modes (`runs/flow-r9.rst`).
Its first whole sign-off run passed every check but the record, whose
figures had moved from flow-r8's row beyond its tolerance; a second whole
run with `--record` wrote the new row. The timing against the block's known
risks, the worst paths and the power by unit and clock domain are in the
closure document (`doc/closure.rst`).

The RTL is frozen at commit 7bea935. Later RTL changes need a reason from a
report, a review finding or a failing test.

With four branches, the smallest build the specification accepts, the block
has 52,981 cells after synthesis and 60,083 placed cells after the clock
trees, repair and routing, against a plan of about 50,000. The two clk_f
mixers are the largest units; six branches would add about 10,000 cells.

## Targets

Figures come from run flow-r10 at commit 439d332 (RTL 7bea935) and its
whole sign-off run unless a row names another run. Timing is sign-off's, in
both modes at the slow, typical and fast corners, with the specification's
uncertainty and 5% derates (10% on the RAMs). Figures marked (est.) rest on
the RAMs' typical-only models.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 1105.92 MSPS | 1106.2 MSPS | bench, `+test=workload` | met |
| Latency, din to dout | at most 96 clk_f cycles | 82 | bench, all twelve runs | met |
| Latency after every reset and sync | identical | 82 in every run; 82 at four reset-to-sync timings on the synthesized and the final netlist | bench; sign-off gatesim | met |
| Setup | slack >= 0, both modes, SS/TT/FF | +99.9 ps (func, SS); +891 ps (shift, SS) | sign-off | met |
| Hold | slack >= 0, both modes, SS/TT/FF | +5.05 ps (func and shift, FF, at a RAM input, est.); 146 and 162 endpoints under +10 ps | sign-off, after the hold ECO | met, thin |
| Insertion delay | 350 ps clk_f, 420 ps clk_h and clk_q, within 20 ps at SS | 362.2, 430.7, 423.0 ps (SS); 210.5, 251.7, 245.7 ps (FF) | clock report, extracted | met |
| Skew | 80 ps within a domain and at every crossing pair | spread at most 65.1 ps (55.7 ps with the RAMs, est.); crossings 70.7 (f/h), 43.2 (f/q), 35.9 (h/q) ps at SS, 40.9, 24.9, 23.3 ps at FF | clock report, extracted | met |
| Outline | 2:1 core and die, 53% starting utilization, die at most 22,900 um2 | 207.36 x 103.68 um core, 212.76 x 106.38 um die (22,633 um2), 52.4% at the start, 58.3% final | floorplan check; sign-off | met |
| Placed cells | about 50,000 | 52,981 synthesized, 60,083 placed | sign-off | met (4 branches) |
| SLVT share | at most 28% of cells | 4.1% | `vt-check` | met |
| Routing | M1 to M7, clean | signals on M2 to M7, 0 router violations, 0 DRC, LVS clean | sign-off | met |
| Static IR drop | 2% per rail, fed at the M7 pins | 1.01% (7.1 mV) at 48.6 mW (RAMs 24.9 mW, est.) | sign-off | met |
| Scan | eight chains, longest within 1% of the mean, lockup latch at each change of tree | 6,228 flops in chains of 778 and 779 (0.06% over), 3 lockup latches, all shift in stitch order | `flow-check`, `scan-flush` | met |
| RTL coverage | 90% of lines and branches | 99.2% lines, 98.6% branches | sign-off coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved equivalent at the minimum reset (`make formal`) | sign-off mutants | met |

## Building

The project needs the installed `signoff` command (the sign-off tool), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`, with its asap7 platform), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage through `signoff`, the vector and four-state checks, the formal proofs, the flow through detailed placement with its checks, and `signoff --early` on the placed database |
| `make` or `make flow-route` | synthesis and every flow stage in `build/flow/` through the clock trees, shift-mode hold repair, routing, the hold ECO in func and in shift, fill and GDS, then the clock report at both corners |
| `make signoff` | `make flow-route`, the hand-off views, the whole sign-off run and the own checks, each own check with its bad input |
| `make release` | `make signoff` with sign-off's release bars (`signoff run --release`) |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and a self-contained SDC for each mode in `build/flow/views/` |
| `make own-checks` | the own checks alone on an existing build and its sign-off run (`SIGNOFF_OUT`) |
| `make path-report unit-images power-breakdown pin-map handoff-report` | worst-path excerpts, the placement and congestion pictures, power by unit and clock domain, the pin map and the hand-off SDC check tables of a build, copied to `runs/` |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |

`build/` is a link to a folder outside the checkout, or a plain folder. A
flow stage reads the database of the one before, so `make` restarts at the
first stage whose inputs changed.

## Own checks

These measure what sign-off does not. Each is run on a bad input too, which
it must fail.

| Check | Target | Bad input |
|---|---|---|
| Clock insertion, spread and crossing skew at both corners (`scripts/clock_report.tcl`) | `clock-report` | targets tighter than any tree meets (`clock-report-fails`) |
| SLVT share at most 28% of cells (`scripts/check_vt.tcl`) | `vt-check` | a copy with 35% of cells swapped to SLVT (`vt-check-fails`) |
| Scan shift through all eight chains of the final netlist, and each chain's order against the stitch report (`scripts/scan_flush.py`) | `scan-flush` | a chain with a skipped flop, two crossed chains, two exchanged flops (`scan-flush-fails`) |
| Core and die 2:1, starting utilization, macro and pin places, chains balanced with a lockup latch at each change of tree (`scripts/check_floorplan.tcl`) | `flow-check` | a turned RAM, a pin on the wrong edge and a die grown 3.24 um (`flow-check-case`) |
| No control output unknown after reset, in four-state simulation | `xprop` | the same run without a reset (`xprop-fault`) |
| Mutants 4 and 5 equal to the RTL, by yosys and SymbiYosys (`tests/formal/`) | `formal` | bit 3 instead of bit 1, and a reset of one clk_q edge (`formal-fails`) |
| Hand-off SDCs read without helpers give sign-off's worst port slacks within 0.5 ps, both modes and corners (`scripts/check_handoff_sdc.tcl`) | `handoff-sdc-check` | a din budget moved by 20 ps (`handoff-sdc-check-fails`) |
| Each Liberty model in a wrapper gives the flat port slacks within 5 ps, output hold aside (`scripts/check_liberty_model.tcl`) | `liberty-check` | a din setup arc moved by 30 ps (`liberty-check-fails`) |
| Latency unchanged across reset-to-sync timings on the final netlist | bench run `bypass` on the netlists, in sign-off's gatesim | the older route-t1 netlist, which it failed |

## Documents

The documents in `doc/` are written as datasheets in reStructuredText: the
specification (design, data path arithmetic, clocks, modes and scan chains,
latency, floorplan and placement of the units, design freeze), the interface
specification (ports, registers and the outcome of colliding requests), the
plan review (faults found in the plan and in the signed-off block, and their
tests), the integration notes (pins, clocks, chain alignment, constraints,
scan, power, margins, figures that rest on the RAM models, hand-off views)
and the closure document (the known risks against the closure run, power by
unit and domain), and the release notes of release 1.0. `runs/` holds the table of flow runs with a record of each
run that decided something, the worst-path excerpts, pictures, pin map and
power breakdown of the closure run, `runs/signoff.csv` the figures of the
recorded sign-off run, and `signoff/pending` every open sign-off item with
its figure.
