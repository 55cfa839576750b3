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

## State

The block is **signed off**: the whole `signoff` run on flow-r8 (commit
5d38db0) ended in SIGNOFF PASS, with 28 checks passed and antenna, frozen,
rebuilt, levels, faults and record not applicable (the kit has no antenna
rules, and the run wrote the first row of `runs/signoff.csv`).
`signoff/pending` is empty. Every own check passes on the same build, and
fails on its bad input.

flow-r8 was built stage by stage in separate build folders. A clean `make
signoff` at commit 6e82453 (run release-r1, 8 threads, 65 minutes to GDS)
rebuilt every stage database and the final netlist bit for bit equal to
flow-r8's, and its sign-off run passed with the record check comparing
against `runs/signoff.csv` (the lock check had no lock beside that
checkout).

Open points that sign-off does not judge:

- Hold margins are thin at the fast corner: +5.0 ps in func and +1.2 ps in
  shift. Flat timing at a top level can read hold inside a block a few ps
  worse, so the top may need hold buffers on these paths.
- The Liberty models carry the SDC's on-chip variation derates, and the
  hand-off SDC sources the sign-off tool's SDC helpers.
- The scan flush checks chain lengths, order of bits and polarity, but not
  the order of flops inside a chain, and runs without delays.
- Mutants 4, 5 and 12 survive (28 of 30 caught, above the bar of 26).
- The reset sweep does not check the effect of a table write that the
  datapath took just before `rst_n` (review R14).

The RTL is frozen at commit 7bea935. Later RTL changes need a reason from a
report, a review finding or a failing test.

With four branches, the smallest build the specification accepts, the block
has 52,981 cells after synthesis and 59,222 placed cells after the clock
trees, repair and routing, against a plan of about 50,000. The two clk_f
mixers are the largest units; six branches would add about 10,000 cells.

## Targets

Figures come from run flow-r8 at commit 5d38db0 (RTL 7bea935) and its
whole sign-off run unless a row names another run. Timing is sign-off's, in
both modes at the slow, typical and fast corners, with the specification's
uncertainty and 5% derates.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 1105.92 MSPS | 1106.2 MSPS | bench, `+test=workload` | met |
| Latency, din to dout | at most 96 clk_f cycles | 82 | bench, all twelve runs | met |
| Latency after every reset and sync | identical | 82 in every run; 82 at four reset-to-sync timings on the synthesized and the final netlist | bench; sign-off gatesim | met |
| Setup | slack >= 0, both modes, SS/TT/FF | +62.5 ps (func, SS); +891 ps (shift, SS) | sign-off | met |
| Hold | slack >= 0, both modes, SS/TT/FF | +5.0 ps (func, FF); +1.2 ps (shift, FF) | sign-off, after the hold ECO | met, thin |
| Insertion delay | 350 ps clk_f, 420 ps clk_h and clk_q, within 20 ps at SS | 351.6, 425.3, 412.6 ps (SS); 204.9, 248.6, 240.0 ps (FF) | clock report, extracted | met |
| Skew | 80 ps within a domain and at every crossing pair | spread at most 64.0 ps; crossings 72.5 (f/h), 30.8 (f/q), 45.1 (h/q) ps at SS, 42.3, 16.3, 23.0 ps at FF | clock report, extracted | met |
| Outline | 2:1, 53% starting utilization | 207.36 x 103.68 um core, 52.4% at the start, 58.0% final | floorplan check; sign-off | met |
| Placed cells | about 50,000 | 52,981 synthesized, 59,222 placed | sign-off | met (4 branches) |
| SLVT share | at most 28% of cells | 4.1% | `vt-check` | met |
| Routing | M1 to M7, clean | signals on M2 to M7, 0 router violations, 0 DRC, LVS clean | sign-off | met |
| Static IR drop | 2% per rail, fed at the M7 pins | 1.01% (7.1 mV) at 48.4 mW | sign-off (flow-r8) | met |
| Scan | eight chains, shift through each | 6,228 flops in 8 chains, all pass | `scan-flush` | met |
| RTL coverage | 90% of lines and branches | 99.2% lines, 98.6% branches | sign-off coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off mutants | met |

## Building

The project needs the installed `signoff` command (the sign-off tool), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`, with its asap7 platform), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage through `signoff`, the vector and four-state checks, the flow through detailed placement with its checks, and `signoff --early` on the placed database |
| `make` or `make flow-route` | synthesis and every flow stage in `build/flow/` through the clock trees, shift-mode hold repair, routing, the hold ECO, fill and GDS, then the clock report at both corners |
| `make signoff` | `make flow-route`, the hand-off views, the whole sign-off run and the own checks, each own check with its bad input |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC in `build/flow/views/` |
| `make own-checks` | the own checks alone on an existing build |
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
| Scan shift through all eight chains of the final netlist (`scripts/scan_flush.py`) | `scan-flush` | a chain with a skipped flop and two crossed chains (`scan-flush-fails`) |
| Outline, starting utilization, macro and pin places (`scripts/check_floorplan.tcl`) | `flow-check` | a turned RAM and a pin on the wrong edge (`flow-check-case`) |
| No control output unknown after reset, in four-state simulation | `xprop` | the same run without a reset (`xprop-fault`) |
| Latency unchanged across reset-to-sync timings on the final netlist | bench run `bypass` on the netlists, in sign-off's gatesim | the older route-t1 netlist, which it failed |

## Documents

The documents in `doc/` are written as datasheets in reStructuredText: the
specification (design, data path arithmetic, clocks, resets, latency,
floorplan and design freeze), the interface specification (ports, registers
and the outcome of colliding requests), the plan review (faults found in the
plan and their tests) and the integration notes (chain alignment, port
budgets and hand-off views). `runs/` holds the table of flow runs with a
record of each run that decided something, `runs/signoff.csv` the figures of
the recorded sign-off run, and `signoff/pending` every open sign-off item
with its figure.
