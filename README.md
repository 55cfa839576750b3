# dpd: sample-rate-reduced DPD actuator

`dpd` is the digital predistortion actuator of one transmit chain. It takes
one complex 16-bit sample per `clk_f` cycle (1105.92 MHz, or 1228.8 MHz in
the grade of release 2.1) from crest-factor reduction, computes a correction
at a quarter of the sample rate from four basis branches (two engines, each
with an aligned and a lagging gain table in an active and a shadow RAM bank),
interpolates it back to full rate, up-mixes it to the carrier offset and adds
it to the delayed input. The block is flat in
ASAP7 with seven RAM macros, synchronous full, half and quarter-rate clocks
made by root clock gates, an AXI4-Lite register interface on `aclk` and eight
scan chains.

![Floorplan of release 2.1 (run g1228-r2, the layout of release 1.3): RAMs, cells by unit and pins by interface, drawn by scripts/floorplan_image.py](runs/layout_1228.png)

## Release 2.1

Release 2.1 is the 1228.8 MHz grade of release 1.3 and the released part of
the grade, in place of release 2.0. Its release commit is 5df2350,
the commit that adds its release notes; later commits change only the
README and records. It has release 1.3's function (`ID`
`0x44504402`), pins, LEF and latency (82 `clk_f` cycles), with `clk_f` at
1228.8 MHz, `clk_h` at 614.4 MHz and `clk_q` at 307.2 MHz (specification,
section 9; interface specification, section 7). The grade's constraints
(`constraints/func_1228.sdc`, `constraints/shift_1228.sdc`), limits
(`signoff/dpd_1228.limits.toml`: the specification's limits with the three
datapath clocks, the two RAM powers and the throughput goal of the grade)
and sign-off configuration (`signoff/dpd_1228.toml`) are release 2.0's,
applied to release 1.3's layout. The configuration now names the 1.3 copy
and `build/eco3/` as its start. Release 1.3's layout met the grade without a
change, so `make grade` copies release 1.3's database into `build/g1228/`.
Figures come from run g1228-r2, the whole sign-off run of the grade on
release 1.3's database (ECO run eco3-r3, ECO scripts of commit c0a0667),
unless a row names another run.

- Sign-off: `signoff run signoff/dpd_1228.toml --record`: **SIGNOFF PASS**,
  28 checks passed, with frozen, antenna, rebuilt, levels, faults and record
  not applicable. It rewrote the `dpd_1228` rows of `runs/signoff.csv`
  (`runs/signoff-g1228-r2.txt`).
  `--release` on the same database: **SIGNOFF PASS**, 29 checks passed,
  with frozen, antenna, rebuilt, levels and faults not applicable and the
  record compared (22 of 22 items).
- Own checks on the grade's database: all ten pass and each fails on its bad
  input (twenty `grade-` targets), among them the netlist latency and the
  four-state check of the 1.3 copy at the grade's bench clock and the LEF
  check against release 1.3's LEF.
- Path classes at both rates on release 1.3's layout (`make
  grade-path-classes`, `runs/g1228-path-classes.txt`): every class moved
  by its own window within 0.1 ps of its estimate and none went below
  zero; the output class is the least, at +12.2 ps.
- Bench clock: the bench runs at 812 ps (1231.5 MSPS), since its half period
  is a whole number of picoseconds and 814 ps measures only 1228.5 MSPS. Its
  saturation run alone runs at 814 ps, because at 812 ps its set-and-clear
  pairing finds no read and clear placed alike and the run stops on that
  precondition (specification, section 9.6). That run at 812 ps is a listed
  miss, reproduced by `make grade-bench-saturation-812` in `make ci`.
- Rebuild: none. No whole `make release` from an empty build folder was run
  on the release commit of releases 1.3 and 2.1. The last is release-r6 of
  afc98de, release 2.0. Release 1.3's ECO ran in a build of releases 1.0 to
  1.2 remade by make at eight threads in this checkout, from the same inputs
  as release-r6, and that build was not compared with release-r6's databases
  bit for bit.

| Target | Required | Release 2.1 | Run |
|---|---|---|---|
| Throughput | 1228.8 MSPS | 1231.5 MSPS at the bench's 812 ps | g1228-r2, sign-off bench, `+test=workload` |
| Latency | exactly 82 clk_f cycles, after every reset and sync | 82 in every run (goals 82 to 82); 82 on the final netlist at three reset-to-sync timings | g1228-r2, sign-off bench and goals; `grade-latency-sim` |
| Setup | slack >= 0, both modes, SS/TT/FF | +12.19 ps (func, SS, `dout[30]`; release 2.0 +12.42 ps); worst register path +38.71 ps | g1228-r2, sign-off |
| Hold | at least +10 ps, both modes, FF | +12.01 ps (func and shift, FF) | g1228-r2, sign-off |
| Port budgets | din 320/40 ps, dout 450/-20 ps, AXI 810 ps, from sign-off's reference | met; hand-off SDCs give sign-off's port slacks within the check's 0.5 ps | g1228-r2, sign-off; `grade-handoff-sdc-check` |
| Insertion delay | 350 / 420 / 420 ps within 20 ps at SS | 363.5, 432.7, 425.9 ps (`aclk` 442.3 ps) | `grade-clock-report`, equal to `eco3-clock-report` (the same database) |
| Skew | 80 ps within a domain and at every crossing pair, both corners | spread at most 65.3 ps at SS; functional crossings (f/h, f/q, h/q) 71.2 / 35.9 / 34.2 ps at SS, 41.3 / 18.5 / 22.2 ps at FF | `grade-clock-report`, equal to `eco3-clock-report` |
| SLVT share | at most 28% of cells | 4.2% of 61,907 | `eco3-vt-check` of eco3-r3; `grade-vt-check` passes |
| Scan | eight chains, longest within 1% of the mean | 6,246 flops, longest 788, 0.93% over the mean | `eco3-flow-check` of eco3-r3; `grade-flow-check`, `grade-scan-flush` pass |
| Routing | M1 to M7, clean | release 1.3's: 0 router violations, DRC and LVS clean | eco3-r3 and g1228-r2, sign-off |
| Static IR drop | 2% per rail, RAMs at 2.78 and 3.34 mW | 1.13% (VSS 7.89 mV, VDD 1.06%) at 54.21 mW (est.); release 2.0 54.08 mW | g1228-r2, sign-off |
| Outline and LEF | release 1.3's; die at most 22,900 um2 | equal to release 1.3's; 22,633 um2 | `grade-lef-check`; g1228-r2, sign-off |
| Limits | the locked limits but for the grade's figures | release 2.0's, held to the locked file | `grade-limits-diff` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; survivor 4 proved equal by `make formal`, survivor 5 by `make formal-1.3` | g1228-r2, sign-off mutants |

Closed in release 2.1: every sign-off check at the grade on release 1.3's
layout, every own check of the grade with its bad input, and rows H1 and H2
of the plan review at the grade's bench clock, since the grade's bench runs
the 1.3 copy.

Open in release 2.1, besides release 1.3's list below:

- The release rebuild from an empty folder, which was not run (Rebuild,
  above).
- The output ports keep +12.19 ps of setup at SS, the least of any class,
  counted from sign-off's reference (specification, section 9.3).
- The saturation run at 812 ps and the latency simulation without delays
  stay open as in release 2.0's list below.

## Release 1.3

Release 1.3 is the released part at 1105.92 MHz, in place of release 1.2.
Its release commit is 5df2350, the commit that adds its release
notes; later commits change only the README and records. It mends two
faults of release 1.2's RTL (plan review, section 4),
as a functional ECO on release 1.2's database in `build/eco3/`
(`make eco3`). No register, pin or latency changes, and `ID` still reads
`0x44504402`. The two faults and their fixes are as follows.

| Row | Fault in release 1.2 | Fix in release 1.3 |
|---|---|---|
| H1 | With two re-phasing syncs 109 to 111 cycles apart, `dout` stayed 0 between the two blank windows, where the specification (section 4) gives `y[c-82]`. | `output_stage` keeps the running window's remaining count (`running_count`, 7 bits) apart from the reloaded count, and the blank is the union of the windows. |
| H2 | In the scan capture state (`scan_mode` 1, `scan_en` 0, where `clk_h` and `clk_q` take every `scan_clk` edge) `SWAP_PENDING` never ended after a swap, so table writes got SLVERR and a second swap was ignored. | In `correction_path` the `clk_q` edge that changes `active_bank` toggles `swap_flag`, `clk_h` takes it into `swap_flag_seen`, and the registered `swap_done` is their exclusive or. In the functional mode `SWAP_PENDING` therefore ends one `clk_h` cycle (two `clk_f` cycles) later than in release 1.2. |

`eco/release_1_3.patch` applies after `eco/release_1_2.patch` to a copy of
the RTL, bench and model in `build/eco3/src/` (`make eco3-src`), so `rtl/`
and the bench stay release 1.0's and make still rebuilds releases 1.0 to
1.2. The copy is synthesized with release 1.0's script, sign-off's
equivalence check compares the release 1.2 layout with the new netlist,
`eco/netlist_diff.py` finds the changed and new registers against the 1.2
copy's netlist, and `eco/functional_eco.tcl` copies their cones into the
layout, followed by a hold round. Figures come from ECO run eco3-r3 (ECO
scripts of commit c0a0667) and its whole sign-off run (`runs/eco3.rst`)
unless a row names another run.

- Sign-off: `signoff run signoff/dpd_eco3.toml --record`: **SIGNOFF PASS**,
  30 checks passed, with antenna, rebuilt, levels and record not applicable.
  It wrote the `dpd_eco3` rows of `runs/signoff.csv`. `--release` on the
  same database: **SIGNOFF PASS**, 31 checks passed, with antenna, rebuilt
  and levels not applicable and the record compared (22 of 22 items)
  (`runs/signoff-eco3-r3.txt`, `runs/signoff-eco3-release.txt`).
- ECO: the netlist difference has 3 changed registers (`blank`,
  `waiting_first`, `swap_done`), 9 new flops (`running_count[6:0]` on
  `clk_f`, `swap_flag` on `clk_q`, `swap_flag_seen` on `clk_h`) and 86 cone
  cells. Sign-off's equivalence check leaves `ii_low[23]` of engine 0
  undecided again, so its cone (700 cells) is copied too and release 1.2's
  copy of 243 cells is swept. Round 1 added 795 cells and removed 264 (the
  old copy, 16 gates of the old next-state logic and 5 of release 1.0's hold
  buffers), moved none and left 0 router violations. Round 2 put 7 BUFx2 on
  5 endpoints and rerouted 12 nets. Runs eco3-r1 and eco3-r2 stopped in
  round 1, on the `clk_q` root gate output that clocks `swap_flag` and on
  chain 2 taking all seven counter flops (1.06% over the mean), and commit
  c0a0667 fixed the script for both.
- Frozen against release 1.2: ports, pins, pin order, outline, clock trees
  and placement kept, with `except` only for the nine new flops and the 264
  removed cells. Sign-off's equivalence check finds the layout equal to the
  1.3 netlist (6 of 6).
- Bench of the 1.3 copy (`make eco3-function`, `make eco3-coverage`, in
  `make ci`): all twelve runs pass. Runs `phases` (pairs of re-phasing syncs
  107 to 113 cycles apart, every `dout` cycle judged from the first blank to
  the end of the second) and `registers` (two swaps in the scan capture
  state, each with its sync, a `STATUS` read and a table write) fail on
  exactly these cases against release 1.2's RTL. Faults
  `blank_windows_joined` and `swap_done_on_second` of
  `signoff/dpd_eco3.toml` put the two faults back, and the bench fails both
  (11 of 11 with the nine of release 1.2). The mutant survivors are release
  1.2's: survivor 4 is proved by `make formal`, since the copy's
  `halfband_interpolator.sv` is unchanged, and survivor 5 on the 1.3 copy by
  `make formal-1.3`, which `make formal-1.3-fails` shows to fail with a
  reset of one `clk_q` edge.
- Own checks on the release 1.3 database: all six pass and each fails on its
  bad input (twelve `eco3-` targets). The clock report gives the new flops
  at 373.4 to 375.7 ps (`running_count`, `clk_f` mean 363.5 ps), 432.8 ps
  (`swap_flag`, `clk_q` mean 425.9 ps) and 434.0 ps (`swap_flag_seen`,
  `clk_h` mean 432.7 ps) at SS.
- Rebuild: none (release 2.1 above).

The ECO's goals and the block's targets stand as follows, against release
1.2 (run eco2-r2, with its insertion, spread and skew at FF from
`grade-clock-report` of g1228-r1 on the same database). `make eco3-record`
writes every slack item of both releases to `runs/eco3-slack.rst` and the
worst paths of the changed logic to `runs/eco3-new-paths.txt`.

| Target | Required | Release 1.3 | Release 1.2 | Run |
|---|---|---|---|---|
| Throughput | 1105.92 MSPS | 1106.2 MSPS | 1106.2 MSPS | sign-off bench, `+test=workload` |
| Latency | at most 96 clk_f cycles, identical after every reset and sync | 82 in every run; gatesim 24 of 24 (synthesized and final netlists, three random starts and all ones) | 82 | sign-off bench and gatesim |
| Setup, func, SS | +90 ps (ECO goal) | +100.11 ps (`dout[30]`); worst register path +126.63 ps | +100.35 ps; +126.63 ps | sign-off |
| Setup, shift, SS | slack >= 0 | +4,414 ps | +4,416 ps | sign-off, `eco3-record` |
| Hold, both modes, FF | +10 ps (ECO goal) | +12.01 ps | +12.01 ps | sign-off |
| Hold, TT / SS | slack >= 0 | +19.06 / +32.95 ps | +19.06 / +32.95 ps | sign-off, `eco3-record` |
| Output hold, FF | slack >= 0 | +29.81 ps | +29.65 ps | sign-off, `eco3-record` |
| Pulse width, SS | slack >= 0 | +363.0 ps | +371.06 ps | sign-off, `eco3-record` |
| Cells | about 50,000; at most 915 added and none moved (ECO goal) | 53,022 synthesized, 61,907 placed; 802 added, 264 removed, 0 moved | 53,064 synthesized, 61,369 placed | sign-off |
| Cell area | at most 8,188.2 um2 (ECO goal) | 8,153.5 um2 (+0.78%) | 8,090.4 um2 | sign-off |
| Power at the workload | at most 49.22 mW (ECO goal) | 48.85 mW (+0.24%, est.) | 48.74 mW | sign-off |
| Static IR drop | 2% per rail | 1.01% (VSS 7.1 mV, VDD 0.95%, est.) | 1.01% | sign-off |
| Insertion delay | 350 / 420 / 420 ps within 20 ps at SS | 363.5, 432.7, 425.9 ps (`aclk` 442.3 ps) at SS; 211.0, 252.7, 247.3 ps (`aclk` 260.4 ps) at FF | 362.9, 431.4, 423.7 ps at SS | `eco3-clock-report` |
| Skew | 80 ps within a domain and at every crossing pair, both corners | spread 65.3 / 48.4 / 35.5 / 17.2 ps (`clk_f`, `clk_h`, `clk_q`, `aclk`) at SS; functional crossings (f/h, f/q, h/q) 71.2 / 35.9 / 34.2 ps at SS, 41.3 / 18.5 / 22.2 ps at FF | spread at most 65.1 ps at SS; crossings 70.8 / 31.1 / 35.9 ps at SS, 41.1 / 13.9 / 23.3 ps at FF | `eco3-clock-report` |
| Scan | eight chains, longest within 1% of the mean, lockup latch at each change of tree | 6,246 flops in chains of 779, 779, 788, 783, 779, 779, 778 and 781 (0.93% over the mean of 780.8), 3 lockup latches, all shift in stitch order | 6,237 flops, longest 0.30% over the mean | `eco3-flow-check`, `eco3-scan-flush` |
| SLVT share | at most 28% of cells | 4.2% | 4.2% | `eco3-vt-check` |
| Routing | M1 to M7, clean | 0 router violations, DRC and LVS clean | the same | sign-off |
| Hand-off SDC | sign-off's port slacks within 0.5 ps | within 0.05 ps | within 0.13 ps | `eco3-handoff-sdc-check` |
| Liberty models | flat port slacks within 5 ps, output hold aside | within 4.79 ps | within 4.79 ps | `eco3-liberty-check` |
| RTL coverage | 90% of lines and branches | 99.2% lines, 98.6% branches | the same | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | the same | sign-off mutants |
| Faults | each listed fault failed by the bench | 11 of 11 | 9 of 9 | sign-off faults |

Closed in release 1.3: rows H1 and H2 of the plan review, each with its
bench cases and its fault, and everything that release 1.2 closed, checked
again on the ECO database by the whole sign-off run and the own checks.

Open in release 1.3, besides release 1.2's list below:

- `ii_low[23]` of engine 0 is still undecided by sign-off's equivalence
  check against the older layout (undecided, not disproved), and its cone
  is now a copy of 700 cells.
- The worst pulse-width endpoint is now
  `u_output_stage.u_sync_saturation_ack.stage1` (+363.0 ps at SS), whose
  clock leaf took five of the new counter flops. Its clock slew of 47.6 ps
  at TT is the largest of the block (limit 60 ps).
- The specification does not state outright that a second re-phasing sync
  starts its own window without cutting or stretching the first. It gives
  no bound on how long `SWAP_PENDING` lasts in the scan capture state, and
  gives the minimum reset lengths in `clk_f` and `aclk` cycles and in ns,
  which mean little when every clock is `scan_clk`.
- The new bench cases run with one seed and one phase for each distance.
  Distances 108 and 112 fall in phase 0 and blank nothing, and no case of
  two windows that just touch exists at a multiple of 4 (107 overlaps by
  one cycle).
- The log lines of both ECO scripts name the start as release 1.1 or 1.0,
  whatever the start.
- `make eco3` in a build made before commit c0a0667 needs
  `-o build/eco2/round1/routed.odb`, because the script is a prerequisite
  of release 1.2's round 1, whose result it does not change.

## Release 2.0

Release 2.0 is commit afc98de, the commit of its release rebuild. It was the
1228.8 MHz grade of release 1.2: release 1.2's final layout under the
grade's constraints, limits and sign-off configuration, which release 2.1
keeps. Release 2.1 supersedes it as the released part of the grade, and
since commit f359334 `make grade` builds the grade from release 1.3, so
release 2.0 is rebuilt from afc98de. Its figures are those of run g1228-r1
(`runs/g1228.rst`), which its release notes give.

- Sign-off: `signoff run signoff/dpd_1228.toml --record`: **SIGNOFF PASS**;
  `--release` on the same database: **SIGNOFF PASS**, `signoff/pending`
  empty (`runs/signoff-g1228-r1.txt`, `runs/signoff-g1228-release.txt`). Its
  `dpd_1228` rows of `runs/signoff.csv` have since been rewritten by
  g1228-r2.
- The first attempt, sign-off of release 1.2's database under the grade
  (run g1228-r0), passed every timing check. Each path class moved by its
  own window within 0.1 ps of its estimate, and none went below zero
  (`make grade-path-classes` at afc98de; `runs/g1228-path-classes.txt` now
  holds release 2.1's table).
- Rebuild: run release-r6, one `make release NUM_CORES=8 SIGNOFF_JOBS=8`
  from an empty build folder in a fresh clone of afc98de, took 3 h 24 min on
  15 cores and passed 73 of 73 targets: SIGNOFF PASS under the release bars
  for releases 1.0, 1.1, 1.2 and 2.0 with lock and record passed, the
  sign-off figures of each equal to its recorded rows, every slack item
  equal to the earlier runs', and the grade's database, netlist and views
  equal to g1228-r1's (`runs/g1228.rst`, section 5;
  `runs/signoff-release-r6.txt`, `runs/release-r6-times.tsv`).

Closed in release 2.0: every sign-off check at the grade with nothing
pending, every own check of the grade with its bad input, review rows G1 to
G5 each with its test or run, and the rebuild of all four releases in one
`make release` from an empty folder (release-r6).

Open in release 2.0, besides release 1.2's list below:

- The saturation run at the bench's 812 ps fails its pairing and is a
  listed miss; the grade's sign-off runs it at 814 ps.
- The output ports keep +12.4 ps of setup at SS, the least of any class,
  counted from sign-off's reference; counted from the clock report's mean
  they would miss by 13.8 ps (specification, section 9.3).
- The latency simulation of the netlist runs without delays, and its three
  timings reach three of the divider's four stretch counts.

## Release 1.2

Release 1.2 is commit ae23be5, the commit of its release rebuild. It adds
`STATUS.SATURATED` (bit 8, RO/W1C) and reads `ID` as `0x44504402`
(specification, section 8; interface specification, section 6). Release 1.3
keeps that function and supersedes it as the released part at 1105.92 MHz.
Its routed layout is drawn in `runs/layout.png` (M2 to M7). It is a
functional ECO on release 1.1's database in `build/eco2/` (`make eco2`),
made by the same steps as release 1.3. The ECO added 420 cells, removed 33
and moved none. Commits up to afc98de change only records and documents,
and scripts and make files in ways that leave its results alone, which the
release rebuild of release 2.0 compares. Later commits add release 1.3
beside it. The change of commit c0a0667 to the ECO script concerns only new
flops on a root clock gate and chains over the cap, which release 1.2's ECO
does not have. Its figures come from ECO run eco2-r2 (ECO scripts of commit
716c07f) and its whole sign-off run (`runs/eco2.rst`), and release 1.3's
table gives them beside release 1.3's.

- Sign-off: `signoff run signoff/dpd_eco2.toml --record`: **SIGNOFF PASS**,
  which wrote the `dpd_eco2` rows of `runs/signoff.csv`; `--release` on the
  same database: **SIGNOFF PASS**, `signoff/pending` empty
  (`runs/signoff-eco2-r2.txt`, `runs/signoff-eco2-release.txt`).
- Own checks on the release 1.2 database: all six pass and each fails on
  its bad input (twelve `eco2-` targets).
- Rebuild: run release-r5, one `make release NUM_CORES=8 SIGNOFF_JOBS=8`
  from an empty build folder in a fresh clone of ae23be5, took 2 h 55 min on
  15 cores and passed 50 of 50 targets, with SIGNOFF PASS for releases 1.0,
  1.1 and 1.2 and their sign-off figures equal to the recorded rows
  (`runs/eco2.rst`, section 6; `runs/signoff-release-r5.txt`,
  `runs/release-r5-times.tsv`).

Closed in release 1.2: `STATUS.SATURATED` as the specification states it,
with review rows E1 to E8 each naming its test or run; everything that
release 1.1 closed, checked again on the ECO database by the whole sign-off
run and the own checks.

Open in release 1.2, besides release 1.1's list below:

- The bench measures visibility only up to 6 `aclk` cycles; the 16-cycle
  bound is derived, and zero-delay simulation never exercises the third
  synchronizer edge.
- The set-and-clear case relies on the slave taking a read and a clear on
  the edge that raises its response, which is observed behaviour.
- The ECO chose each new flop's clock leaf by the insertion of the leaf's
  registers before the ECO, without the new load: three `aclk` flops came
  out 10 ps later than their leaf's earlier mean, and the `aclk` spread rose
  from 7.9 to 17.2 ps (limit 80 ps).
- The synthesized netlist of the copy carries the build folder's absolute
  path in its `src` attributes, so two builds in different folders differ
  in those attributes only.

## Release 1.1

Release 1.1 is commit a639a57, which added this section and its release
notes (`doc/release_notes_1_1.rst`); later commits change only records and
the README. It is release 1.0 with a hold-margin ECO on
its final database:
899 BUFx2 hold buffers at register and RAM input pins, placed with every
release 1.0 cell locked and routed incrementally. The pins, outline, clock
trees, logic and placement of release 1.0 are unchanged, as sign-off's
frozen check confirms against the release 1.0 database. The RTL and the
flow of release 1.0 are unchanged too, so `make signoff` still rebuilds
release 1.0, and `make eco-signoff` rebuilds release 1.1 from it. The
figures come from ECO run eco1-r6 (ECO scripts of commit b948c7b) and its
whole sign-off run (`runs/eco1.rst`).

- Sign-off: `signoff run signoff/dpd_eco1.toml` (the same locked limits,
  modes and settings as release 1.0, with a `[frozen]` table and the
  release's own goals) ended in **SIGNOFF PASS** with `--record`, which wrote
  the `dpd_eco1` rows of `runs/signoff.csv`; `signoff run signoff/dpd_eco1.toml --release`
  on the same database then ended in **SIGNOFF PASS** with `signoff/pending`
  empty and the record compared (`runs/signoff-eco1-r6.txt`,
  `runs/signoff-eco1-release.txt`).
- Goals of the ECO: hold at least +10 ps in both modes (met, +11.31 ps at
  FF, no endpoint under +10 ps); setup at least +90 ps (met, +100.4 ps at
  SS); cell area at most 1.5% and power at most 1% above release 1.0 (met,
  +0.82% and +0.26%).
- Frozen: ports, pins, pin order, outline, logic, clock trees and placement
  unchanged; 899 cells added, none removed, resized or moved; 1,803 nets
  rerouted; 0 router violations, DRC and LVS clean.
- Own checks on the release 1.1 database: all six pass and each fails on its bad input
  (twelve `eco-` targets): floorplan, clock report, SLVT share, scan flush
  against release 1.0's stitch order, hand-off SDC check (0.14 ps func,
  0.00 ps shift, limit 0.5 ps) and Liberty check (4.87 ps, tolerance 5 ps).
- Rebuild: `make eco-release NUM_CORES=8 SIGNOFF_JOBS=8` builds release 1.0, its
  sign-off, both ECO rounds (with sign-off's timing of round 1 between them),
  the views, the release sign-off and the own checks; `make eco-signoff` is
  the same without the release bars. The release rebuild (run release-r4)
  built release 1.0, the ECO and then `make eco-release` in a clone at
  4f27e28, b948c7b and the release commit a639a57 in turn: SIGNOFF PASS
  under the release bars, all twelve own-check targets pass, and its
  databases, views and sign-off figures equal eco1-r6's bit for bit
  (`runs/signoff-release-r4.txt`, `runs/eco1.rst`). It was not one clean run
  from an empty folder.

| Target | Required | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Hold, both modes, FF | +10 ps (ECO goal) | +11.31 ps (at a RAM input, est.), 0 endpoints under +10 ps | +5.05 ps, 146 and 162 under +10 ps | sign-off |
| Hold, TT / SS | slack >= 0 | +19.1 / +32.9 ps | +15.8 / +28.7 ps | sign-off |
| Setup, func, SS | +90 ps (ECO goal) | +100.4 ps | +99.9 ps | sign-off |
| Setup, shift, SS | slack >= 0 | +891 ps | +891 ps | sign-off |
| Placed cells | about 50,000 | 60,982 | 60,083 | sign-off |
| Cell area | at most +1.5% | 8,051.9 um2 (+0.82%) | 7,986.4 um2 | sign-off |
| Power at the workload | at most +1% | 48.68 mW (+0.26%), RAMs 24.9 mW (est.) | 48.55 mW | sign-off |
| Static IR drop | 2% per rail | 1.01% (7.1 mV) | 1.01% | sign-off |
| Clock insertion, spread, crossing skew | 350 / 420 / 420 ps within 20 ps at SS; 80 ps | insertion within 0.3 ps of release 1.0's at the registers; latest RAM clock pin 3.9 ps earlier (SS); functional crossing skew 70.5 / 30.7 / 35.8 ps (f/h, f/q, h/q) at SS, 40.9 / 13.6 / 23.3 ps at FF | see release 1.0 | clock report |

The SLVT share stays 4.1% (`eco-vt-check`). Other figures of release 1.0
(throughput, latency, outline, scan, coverage, mutants) hold for release 1.1
unchanged: the ECO changes no
logic, pin or register, and sign-off's bench, gatesim, equivalence and
mutant checks passed again on it.

Closed in release 1.1: the hold margin of release 1.0 (+5.05 ps) is now
+11.31 ps, which leaves more than the 4 to 6 ps that flat timing of a top
can read worse inside a block.

Open in release 1.1, besides release 1.0's list below (whose hold line it
closes): 

- The lowest hold figures (+11.3 ps) are at RAM write data pins and rest on
  the RAM's typical-only model, whose hold requirement follows the slew at
  the pin: a RAM with corner views must be timed again.
- The shift hand-off SDC comes as one file for each corner
  (`dpd_shift_slow.sdc`, `dpd_shift_fast.sdc`): no pin of the ECO layout
  matches sign-off's reference registers at both corners within 0.25 ps.
  The top reads the file of the corner it times.
- The ECO's own estimate of a buffer's gain at a RAM pin was off by up to
  20 ps before routing; the figures of record are sign-off's.
- Buffering every RAM input under +18 ps in one round crowded the flops
  beside the capture-out RAM and did not route (DRT-1231); the ECO takes a
  second round instead (`runs/eco1.rst`).
- The release rebuild of release 1.1 (release-r4) ran in one clone in
  three steps (release 1.0 at 4f27e28, the ECO at b948c7b, `make
  eco-release` at a639a57); each step's results equal this build's bit for
  bit. Closed since by run release-r5 of release 1.2, which rebuilt release
  1.1 within one `make release` from an empty folder, with the same
  sign-off figures.
- Running a flow target on the ECO folder prints make's warnings about
  overridden recipes for the final files; the ECO's own rules are the ones
  used.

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

Closed since, by release 1.1: hold at the fast corner was +5.05 ps in both
modes, at a write data pin of the capture-in RAM (an estimate on the RAM's
typical-only model), and flat timing at a top level can read hold inside a
block a few ps worse; release 1.1 has +11.31 ps.

Open, none of them a sign-off item:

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
  tree. Since release 1.1 it gives the shift-only pairs through them (scan
  inputs and lockup latches) apart from the functional crossing pairs, and
  the targets table below gives both for flow-r10: the functional clk_f/clk_q
  worst is 32.4 ps at SS, and the 43.2 ps pair is chain 0's lockup latch.

## State

Release 2.1 is the current release at 1228.8 MHz: the grade of release
1.3, release 1.3's layout signed off with `signoff/dpd_1228.toml` in
`build/g1228/` (run g1228-r2). Release 1.3 is the current release at
1105.92 MHz: the functional ECO that mends rows H1 and H2 of the plan
review, on release 1.2's database, built in `build/eco3/` by `make eco3` and
signed off with `signoff/dpd_eco3.toml` (`runs/eco3.rst`). Both carry the
release commit 5df2350, and no whole `make release` from an empty
folder was run for them. Releases 2.0 and 1.2 are superseded by them.
Release 2.0 was the grade of release 1.2 (`runs/g1228.rst`), and release
1.2 is the functional ECO that adds `STATUS.SATURATED` on release 1.1's
database (`build/eco2/`, `signoff/dpd_eco2.toml`, `runs/eco2.rst`).
Release 1.1 is the hold-margin ECO on release 1.0's database
(`build/eco1/`, `signoff/dpd_eco1.toml`, `runs/eco1.rst`). The rest of this
section and the targets table below describe release 1.0.

The bench, a locked file, reads `STATUS` only once while a capture runs, 8
samples after its sync and before a `CAPTURE_DONE` set too early could show
there, so a fault that sets `CAPTURE_DONE` in every cycle of a running
capture passed every bench run. After the release commit, the project's own test
`tests/capture/capture_status_tb.sv` reads `STATUS` back to back through two
captures, on release 1.0's RTL (`make capture-status`) and on the 1.3 copy
(`make eco3-capture-status`), and fails that fault, which
`signoff/dpd.toml` lists as `capture_done_early` (`make faults`). No RTL
and no figure changed; the whole sign-off runs of the releases were made
before the fault was listed and did not run it.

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
| Skew | 80 ps within a domain and at every crossing pair | spread at most 65.1 ps (55.7 ps with the RAMs, est.); functional crossings 70.7 (f/h), 32.4 (f/q), 35.9 (h/q) ps at SS, 40.9, 15.0, 23.3 ps at FF; shift-only pairs through the lockup latches 58.8 (f/h) and 43.2 (f/q) ps at SS, 36.1 and 24.9 ps at FF | clock report (functional pairs apart since release 1.1), extracted | met |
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
| `make ci` | the test command: bench, mutants and coverage through `signoff` (release 1.0's RTL and the release 1.3 copy), the capture status test on both and sign-off's faults check of `signoff/dpd.toml`, the grade's bench and its listed miss, the grade's limits check, the vector and four-state checks, the formal proofs on release 1.0's RTL and on the 1.3 copy, the flow through detailed placement with its checks, and `signoff --early` on the placed database |
| `make` or `make flow-route` | synthesis and every flow stage in `build/flow/` through the clock trees, shift-mode hold repair, routing, the hold ECO in func and in shift, fill and GDS, then the clock report at both corners |
| `make signoff` | every release from a clean checkout (`scripts/run_releases.sh`): release 1.0's flow to GDS, the ECOs of releases 1.1, 1.2 and 1.3 and the 1228.8 MHz grade of release 2.1, each with its views, its whole sign-off run and its own checks (each own check with its bad input); each release's sign-off run, views and own checks go beside the next step; `build/checks/times.tsv` gives each target's time |
| `make release` | `make signoff` with sign-off's release bars (`signoff run --release`) |
| `make signoff-1.0`, `make release-1.0` | release 1.0 alone: `make flow-route`, the views, the whole sign-off run and the own checks |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and a self-contained SDC for each mode in `build/flow/views/` |
| `make own-checks` | the own checks alone on an existing build and its sign-off run (`SIGNOFF_OUT`) |
| `make path-report unit-images power-breakdown pin-map handoff-report` | worst-path excerpts, the placement and congestion pictures, power by unit and clock domain, the pin map and the hand-off SDC check tables of a build, copied to `runs/` |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |
| `make capture-status`, `make eco3-capture-status` | STATUS read back to back through two captures at the ports of release 1.0's RTL and of the release 1.3 copy (`tests/capture/`, both in `make ci`) |
| `make faults` | sign-off's faults check of `signoff/dpd.toml`: fault `capture_done_early` planted in a copy of the project must fail `make capture-status` (in `make ci`) |
| `make eco-signoff` | release 1.1: `make flow-route`, sign-off's parasitics and slack of release 1.0, the hold-margin ECO's two rounds in `build/eco1/`, its views, `signoff run signoff/dpd_eco1.toml` and the own checks on the ECO database |
| `make eco-release` | `make eco-signoff` with sign-off's release bars |
| `make eco-views`, `make eco-own-checks` | the release 1.1 views in `build/eco1/views/`, and the own checks alone on the ECO database and its sign-off run |
| `make eco2` | release 1.2 on a build of release 1.1: the patched copy in `build/eco2/src/`, its synthesis, sign-off's equivalence of release 1.1 against it, the netlist difference, the functional ECO round, sign-off's parasitics and slack of it, the hold round, fill and GDS |
| `make eco2-signoff`, `make eco2-release` | `make eco2`, its views, `signoff run signoff/dpd_eco2.toml` (with the release bars) and the own checks on the release 1.2 database |
| `make eco2-views`, `make eco2-own-checks`, `make eco2-record` | the release 1.2 views in `build/eco2/views/`; the own checks alone; the slack items against release 1.1 and the worst paths of the changed logic |
| `make eco2-function`, `make eco2-coverage` | bench and mutants, and coverage, of the release 1.2 copy through `signoff/dpd_eco2.toml` |
| `make eco3` | release 1.3 on a build of release 1.2: the copy in `build/eco3/src/` with both patches, its synthesis, sign-off's equivalence of release 1.2 against it, the netlist difference, the functional ECO round, sign-off's parasitics and slack of it, the hold round, fill and GDS |
| `make eco3-signoff`, `make eco3-release` | `make eco3`, its views, `signoff run signoff/dpd_eco3.toml` (with the release bars) and the own checks on the release 1.3 database |
| `make eco3-views`, `make eco3-own-checks`, `make eco3-record` | the release 1.3 views in `build/eco3/views/`; the own checks alone; the slack items against release 1.2 and the worst paths of the changed logic |
| `make eco3-function`, `make eco3-coverage` | bench and mutants, and coverage, of the release 1.3 copy through `signoff/dpd_eco3.toml` (in `make ci`) |
| `make formal-1.3`, `make formal-1.3-fails` | the proofs of mutants 4 and 5 held to the 1.3 copy, and the proof of mutant 5 with a reset of one clk_q edge, which must fail (both in `make ci`) |
| `make grade` | release 2.1 on a build of release 1.3: the grade's design description and a copy of release 1.3's database, netlist, DEF, GDS and chain reports in `build/g1228/` |
| `make grade-signoff`, `make grade-release` | `make grade`, its views, `signoff run signoff/dpd_1228.toml` (with the release bars) and the own checks of the grade |
| `make grade-views`, `make grade-own-checks`, `make grade-record`, `make grade-path-classes`, `make grade-layout-image` | the grade's views in `build/g1228/views/`; its own checks alone; the slack items and limits against release 1.3 and the locked file; the path classes at both rates; the floorplan picture, each copied to `runs/` |
| `make grade-bench`, `make grade-bench-saturation-812` | the bench of the grade through `signoff/dpd_1228.toml`, and the listed miss of its saturation run at 812 ps (both in `make ci`) |

`build/` is a link to a folder outside the checkout, or a plain folder. A
flow stage reads the database of the one before, so `make` restarts at the
first stage whose inputs changed.

## Own checks

These measure what sign-off does not. Each is run on a bad input too, which
it must fail. The `eco-` targets run the same checks on the release 1.1
database (`eco-flow-check`, `eco-clock-report`, `eco-vt-check`,
`eco-scan-flush`, `eco-handoff-sdc-check`, `eco-liberty-check`, each with its
`-fails` or `-case` twin); the scan flush there traces the ECO netlist
against release 1.0's stitch order. The `eco2-` targets do the same on the
release 1.2 database, whose scan flush traces release 1.2's stitch order
(the new flops stitched in) and whose clock report gives each new flop's
insertion and crossing pairs on a line of its own. The `eco3-` targets do
the same on the release 1.3 database, against release 1.3's stitch order
and with its nine new flops on lines of their own.
The `grade-` targets run them on the release 2.1 database with the grade's
constraints (`grade-flow-check`, `grade-clock-report`, `grade-vt-check`,
`grade-scan-flush`, `grade-handoff-sdc-check`, `grade-liberty-check`, each
with its twin), and add the checks of the table's last four rows: latency
and four-state simulation of the 1.3 copy, the limits, and the LEF against
release 1.3's.

| Check | Target | Bad input |
|---|---|---|
| Clock insertion, spread and crossing skew at both corners, functional crossing pairs apart from shift-only pairs through scan inputs and lockup latches (`scripts/clock_report_modes.tcl`) | `clock-report` | targets tighter than any tree meets (`clock-report-fails`) |
| SLVT share at most 28% of cells (`scripts/check_vt.tcl`) | `vt-check` | a copy with 35% of cells swapped to SLVT (`vt-check-fails`) |
| Scan shift through all eight chains of the final netlist, and each chain's order against the stitch report (`scripts/scan_flush.py`) | `scan-flush` | a chain with a skipped flop, two crossed chains, two exchanged flops (`scan-flush-fails`) |
| Core and die 2:1, starting utilization, macro and pin places, chains balanced with a lockup latch at each change of tree (`scripts/check_floorplan.tcl`) | `flow-check` | a turned RAM, a pin on the wrong edge and a die grown 3.24 um (`flow-check-case`) |
| No control output unknown after reset, in four-state simulation | `xprop` | the same run without a reset (`xprop-fault`) |
| CAPTURE_PENDING set from each arm until the capture's last output sample leaves `dout`, CAPTURE_DONE clear from 80 clk_f plus 4 aclk cycles after its sync sample until then, never both clear, and CAPTURE_DONE alone from 80 clk_f plus 4 aclk cycles after that sample; two captures, STATUS read back to back at the ports (`tests/capture/capture_status_tb.sv`) | `capture-status`, `eco3-capture-status` | fault `capture_done_early` (CAPTURE_DONE set in every cycle of a running capture), planted by sign-off's faults check (`make faults`) |
| Mutants 4 and 5 equal to the RTL, by yosys and SymbiYosys (`tests/formal/`) | `formal` | bit 3 instead of bit 1, and a reset of one clk_q edge (`formal-fails`) |
| Mutant 4's interpolator unchanged in the 1.3 copy, and mutant 5 equal to the 1.3 copy's correction path at the minimum reset length (`tests/formal/formal_1_3.mk`) | `formal-1.3` | a reset of one clk_q edge (`formal-1.3-fails`) |
| Hand-off SDCs, read with no project procedures, give sign-off's worst port slacks within 0.5 ps, both modes and corners (`scripts/check_handoff_sdc.tcl`) | `handoff-sdc-check` | a din budget moved by 20 ps (`handoff-sdc-check-fails`) |
| Each Liberty model in a wrapper gives the flat port slacks within 5 ps, output hold aside (`scripts/check_liberty_model.tcl`) | `liberty-check` | a din setup arc moved by 30 ps (`liberty-check-fails`) |
| Latency unchanged across reset-to-sync timings on the final netlist | bench run `bypass` on the netlists, in sign-off's gatesim | the older route-t1 netlist, which it failed |
| Latency of exactly 82 cycles on the final netlist at the grade's bench clock, at three reset-to-sync timings that stretch the divider differently, without delays (`scripts/latency_sim.py`) | `grade-latency-sim` | a netlist with a register added on every `dout` bit (`grade-latency-sim-fails`) |
| No control output unknown after reset, on the 1.3 copy at the grade's bench clock | `grade-xprop` | the same run without a reset (`grade-xprop-fault`) |
| The grade's limits equal the locked limits but for the grade's nine figures, each held to its rule (`grade/compare_limits.py`) | `grade-limits-diff` | a drop limit of 2.5% (`grade-limits-diff-fails`) |
| The grade's LEF equals release 1.3's: outline, pins, pin order, obstructions (`grade/compare_lef.py`) | `grade-lef-check` | a pin moved by 0.144 um (`grade-lef-check-fails`) |

## Documents

The documents in `doc/` are written as datasheets in reStructuredText: the
specification (design, data path arithmetic, clocks, modes and scan chains,
latency, floorplan and placement of the units, design freeze), the interface
specification (ports, registers and the outcome of colliding requests), the
plan review (faults found in the plan, in the signed-off block and, in its
section 4, in release 1.2, and their tests), the integration notes (pins,
clocks, chain alignment, constraints, scan, power, margins, figures that
rest on the RAM models, hand-off views, changes for the top in releases 1.1,
1.2, 2.0, 1.3 and 2.1) and the closure document (the known risks against the
closure run, power by unit and domain), and the release notes of releases
1.0, 1.1, 1.2, 1.3, 2.0 and 2.1. The specification's section 9 gives the
1228.8 MHz grade. `runs/` holds the table of flow runs with a record of each
run that decided something (the release 1.1 ECO runs in `runs/eco1.rst`, the
release 1.2 ECO runs in `runs/eco2.rst`, the release 1.3 ECO runs in
`runs/eco3.rst`, the grade's runs in `runs/g1228.rst`), the worst-path
excerpts, pictures, pin map and power breakdown of the closure run,
`runs/signoff.csv` the figures of the recorded sign-off run, and
`signoff/pending` every open sign-off item with its figure.
