# Riobamba-JPB

Riobamba-JPB is the hash-join probe balancer of one join engine. The host
loads a build table of at most 1,024 rows, then streams 64-bit probes on an
AXI4-Stream. Four hardened lanes hash each probe, walk its bucket's chain in
four node banks and stop at the first key match. Idle lanes steal queued
probes or the second half of a long chain from busy ones, and a reorder
buffer of eight two-port macros returns one result per probe, in probe
order. The block is built in ASAP7 for 800 MHz at the slow corner (SS,
0.63 V, 100 C) on the approved cell list, as a top level (`jpb`) around four
copies of one lane partition (`jpb_lane`).

![Top level of release 1.1 after the ECO, routing and fill: four lanes, the reorder buffer in the east band (top-route-13-eco1)](runs/jpb_eco1_route.png)

## Releases

Each release is named by its commit. A tag may be added, but nothing
depends on one.

| release | commit | run | verdicts |
|---|---|---|---|
| 1.0 | 932a9eb | top-route-12: `make signoff` from a clean clone with an empty build folder, 2 h 51 min at 8 threads; again top-route-13: the same from commit 51454cc, whose build inputs equal 932a9eb's (`git diff 932a9eb 51454cc` touches only documents, records and the locked limits of ECO 1), 2 h 23 min | SIGNOFF PASS `jpb_lane` (28 checks) and `jpb` (29 checks) in both runs, every project script passed (`signoff: every step passed`); release bars of top-route-12: `jpb_lane` PASS (29), `jpb` PASS (30) |
| 1.1 (ECO 1) | 3cebf41 | top-route-15: one `make signoff THREADS=8 RUN_NAME=top-route-15` in a fresh clone of 9fc0899 with an empty build folder: every level to GDS, the ECO stage, views and hand-off, then every sign-off and project script, 4 h 02 min; then the release bars on the same build. The release commit adds only documents and this run's records to 9fc0899 (`git diff 9fc0899 3cebf41` touches no input of the build) | SIGNOFF PASS `jpb_lane` (28 checks), `jpb` (29 checks) and `jpb_eco1` (30 checks), and `signoff: every step passed`, every project script on both tops among them; release bars on the same build: `jpb_lane` PASS (29), `jpb` PASS (30), `jpb_eco1` PASS (31) |
| 1.2 (documents) | 7e70f79 | top-route-16: one `make signoff THREADS=8 RUN_NAME=top-route-16` in a fresh clone of d34d90f with an empty build folder, 4 h 01 min; then the release bars on the same build. d34d90f changes only documents against release 1.1: the interface (sections 2.2, 2.4, 4.2, 7, 7.1 and 7.3) and the integration notes (section 5); RTL, tests, constraints, flow and sign-off configurations are release 1.1's | SIGNOFF PASS `jpb_lane` (28 checks), `jpb` (29 checks) and `jpb_eco1` (30 checks), and `signoff: every step passed`; release bars on the same build: `jpb_lane` PASS (29), `jpb` PASS (30), `jpb_eco1` PASS (31); the GDS of every level is top-route-15's byte for byte |

Commit 33199cc first carried release 1.1's ECO, signed off on the build of
top-route-13 without a run from an empty folder. b54a677 fixed the tops'
clock-to-output tables; top-route-14 built every level from an empty
folder at b54a677 but stopped at the ECO's cell record, and its sign-off
steps ran in a second `make signoff` at f2ba76b on the same build (commit
b4b4a44 holds its records). 9fc0899 gave the counter clear its own
crossing entry in the ECO's sign-off configuration, and top-route-15 is the
single `make signoff` of that one commit from an empty build folder (run
record of ECO 1, section 6). The GDS of all three levels is the same byte
for byte in top-route-13, -14 and -15.

Release 1.1 is commit 3cebf41, which holds top-route-15's records; `git
diff 9fc0899 3cebf41` touches only `README.md`, `doc/` and `runs/`.
Release 1.2 corrects the interface and the integration notes (commit
d34d90f; `git diff 3cebf41 d34d90f` touches only `README.md` and `doc/`),
and top-route-16 is the single `make signoff` of d34d90f from an empty
build folder. The release commit adds that run's records (`runs/`) and
this file's rows to d34d90f; release 1.2 is commit 7e70f79.

To rebuild and check a release, a user runs, in a clone with an empty
`build/`:

```
git checkout <commit>          # 932a9eb for release 1.0, the commits above for 1.1 and 1.2
make signoff RUN_NAME=<name>   # every level to GDS, hand-off, sign-off and project scripts (about 4 h at 8 threads; 4 h 01 min in top-route-16)
make -j3 release               # the release bars on the same build
make ci                        # the test command (about 10 min)
```

The sign-off command compares the project's locked limits with the
specification's lock when that lies beside the clone; elsewhere its lock
check reads N/A and the run is judged without it. The
release commit 932a9eb carries `runs/signoff.csv` of top-route-9, so a
release run on a fresh clone of 932a9eb fails its record check unless
`make signoff` has written the file first; release 1.1's commit holds its
own run's records.

### Release 1.0

`make signoff` stops on the first failing step and ends with `signoff:
every step passed`. The hand-off views of both levels are then in
`build/handoff/`. The layout is repeatable from the clock tree on: every
stage of the lane, and every stage of the top apart from its detailed
placement (open items below), came out byte for byte the same in the clean
runs of b3bec24 and 932a9eb up to the ECO, where 932a9eb's flow differs,
and top-route-13's top database equals top-route-12's figures (setup
+13.884 ps, hold +15.006 ps, wire length 253,619 um, power 166.28 mW).

Release 1.0's hand-off Liberty views of the top are wrong on every cfg_clk
input. `flow/pnr/view_tables.tcl` gave every data port a delay against both
clocks, so the worst path into a cfg_clk register was launched by core_clk
and its 8.75 ns launch edge went into the check: the setup arcs of
`reg_req`, `reg_we`, `reg_addr*` and `reg_wdata*` read 8,758.9 to 8,949.4
ps at SS and those of `scan_in[31]` 9,088.5 to 9,161.2 ps, where 8.9 to
199.4 ps and 338.5 to 411.2 ps are right (top-route-13's layout, integration
notes section 10). Every core_clk output also carried a second figure
against cfg_clk, of which the right one happened to be written last. Use
release 1.1's views, or those written by this commit's flow from 1.0's
database. The lane's views are unaffected: the fixed script writes all 13
lane view files byte for byte the same, and 1.0's final databases and GDS
do not depend on the views of the top (`final.odb` 6dbbeb7f..., `final.gds`
7ced701e... before and after).

### Release 1.1

Release 1.1 is ECO 1, the counter clear by register write (Riobamba-JPB
specification, section 16). Release 1.0's RTL, tests, constraints and
scripts are unchanged; the RTL, model, testbench and SDC changes are the
patches in `eco/`, which `make eco-source` applies to a copy in
`build/jpb_eco1/src`, and `flow/eco1/` edits release 1.0's routed top. The
run record is "ECO 1 on the routed top" in `runs/`.

The run top-route-13-eco1 took release 1.0's final top from the clean run
top-route-13 and ran, at 33199cc's inputs, the ECO stage (62 min at 8
threads), the final stage, GDS, views and hand-off, then the sign-off
command and the project's scripts on the ECO's top. The results:

- `signoff run signoff/jpb_eco1.toml --record`: SIGNOFF PASS `jpb_eco1`
  (30 checks), and `--release` on the same build SIGNOFF PASS (31 checks,
  the record among them). Setup +8.9 ps at SS in func (release 1.0
  +13.9 ps), hold +15.0 ps at FF, 225 cells added (213 of the edit and 12
  delay cells), none moved or removed, ports, pins, outline, placement and
  clock tree as in release 1.0 but for the new flop, 12,070 nets with new
  wires (every net was routed again, route record of ECO 1), DRC and LVS
  clean, equivalence with the resynthesised patched RTL proved.
- Function of the patched design (`--only lock,design,bench,coverage,mutants`,
  both seeds): 12 runs pass, `test=clear` among them; mutants 30 of 30 and
  20 of 20, and 29 of 30 and 19 of 20 at `--seed 2` (the two survivors of
  release 1.0); coverage 100% of 739 lines and 306 branches. `make
  bench-eco1` passes all 13 runs, the twelve of release 1.0 unchanged.
  The sign-off command allows twelve runs, so `test=clear` runs the
  release's register sequence first, in place of `test=registers`
  ("Testbench mutants at both levels", section 7).
- Project scripts on the ECO's top: flat timing with release 1.0's lanes in both modes at SS and FF (setup +21.2 ps, hold +5.0 ps; release 1.0 +21.3 and +4.9 ps), every lane port group at or below flat through the lane's view; scan shift 32 chains intact
  (12,711 scan flops, chain 31 of 90 flops, as described in
  `jpb_eco1.scan.json`); four-state on the patched RTL and on the ECO's
  netlist; the floorplan check of the final database and its fault run;
  the hand-off SDC against sign-off, 6 of 6 within 1 ps without warnings.
- The views of both tops against their own routed timing by port group
  at SS, TT and FF (`make check-top-views`, `make check-top-views-eco1`,
  top-route-14): every one of the 45 port-group figures of each top lies
  between 5.9 ps pessimistic and 0.4 ps optimistic, against 10 ps and 1 ps
  allowed; the scan outputs read 0.6 to 5.9 ps pessimistic. The fault run
  on views written by 932a9eb's scripts fails as it should, on the
  cfg_clk inputs (8,751 to 8,754 ps pessimistic) and on the scan outputs
  (up to 9.8 ps optimistic).

Release 1.0's top views also miss on the clock-to-output arcs: the view
script timed every load point in one session, the timer kept each output
net's parasitic reduction from its first timing, and the output pins'
capacitance was counted again at the integrator's side, so the
`scan_out[30:0]` setup arcs read up to 5.1 ps optimistic at SS (7.2 ps at
TT), `scan_out[31]` 8.5 ps (9.8 ps), and their hold arcs 16.5 and 14.7 ps
pessimistic at FF (`make check-top-views-fault`, which writes the views
again with 932a9eb's scripts). b54a677 reads the parasitics again at
every point and indexes each table by load plus pin capacitance. The
lane's views keep release 1.0's measurement and stay the same byte for
byte (open items).

The sign-off figures of the ECO's top in top-route-14 and top-route-15
equal those of top-route-13-eco1 above, since the layout is the same (GDS
of every level byte for byte; run record of ECO 1, sections 5 and 6).

## Open items and known weaknesses

- The top's placement stage is not repeatable: on the same inputs its
  mirroring step (`optimize_mirroring`) gives one of two databases (wire
  length 216,877.0 um in top-route-11, 216,877.1 um in top-route-12). The
  clock tree stage's legalisation puts every cell back into its orientation from before the mirroring, so both gave
  the same tree database and the final layout does not depend on it
  (route record sections 19 and 20); the mirroring step gains nothing in
  the final layout.
- Flat timing's worst hold, +4.9 ps at FF, lies inside `u_lane3` between
  two of its own registers; the lane's own sign-off reads +6.8 ps there.
- The default draw of mutants leaves no survivor at either level. The draw
  of `--seed 2` leaves two at the top and four in the lane. Two change only
  what the specification leaves free (the order of the write crossbar's
  rotation, and a result stage's clock gate held open). Three (lane #17,
  #96, #99) are shown by `make formal-walker` to change no signal, but the
  sign-off command's own proof stays undecided and still counts them. Lane
  #105 (reset of the lane's `res_valid` lost) shows only at a lane pin
  during reset and cannot be caught from the top's ports.
  `make formal-result-reset` shows that it changes no output of the top
  for core resets of the specified length, but sign-off judges the lane
  alone and still counts it. The run record "Testbench mutants at both
  levels" gives each with its place.
- The workload run makes no steals, so the steal-bound assertion is judged
  only in the runs that make them (split, steal_queue, lanes).
- The steal arbiter's service order and victim choice, the reorder banks'
  rotation and the old word on a reorder-buffer collision are not checked
  by any run (Riobamba-JPB interface, section 6).
- Timing, power and IR figures through the SRAMs rest on their
  typical-only views with a 10% derate, so they are estimates.
- The lane's Liberty views keep release 1.0's way of timing their
  clock-to-output tables, since release 1.0's top was built and signed
  off on them. Measured again with the parasitics read at every point, on
  top-route-13's lane, those delays read 0.2 to 6.6 ps higher at SS for
  loads up to 11.52 fF and up to 16.9 ps at 92.16 fF (FF: 3.7 and
  12.5 ps). Flat timing, which times the top with the lanes' netlists,
  finds every lane port group at or below flat on both tops, so the
  views were not optimistic where the tops use them; an integrator using
  the lane's views elsewhere should keep that margin.

## RTL freeze

The RTL is frozen from the commit that adds this section. The measured
outlines are 108.432 x 90.720 um for the lane (56% utilization after
routing, lane-route-2) and 311.232 x 211.680 um for the top (67% of its
core with the lanes and SRAMs, top-route-1). From here on an
RTL change needs a reason from a report, a review row or a failing test,
and coverage runs in CI.

Changes since the freeze, each with its reason:

| change | reason |
|---|---|
| The lane's status registers are `sts_level_q` and `sts_node_reads_q`, assigned to the ports of the old names. | Lane sign-off of lane-route-3, parasitics: a flop named as its port net made the SPEF reader drop the net's node, and power and ir stopped. They pass on lane-route-4. |
| The top registers the per-cycle steal and no-work sums (`steals_q`, `noworks_q`) ahead of their counters and clock gates. | Top sign-off of top-route-2, slack: setup -30.4 ps from the crossbar's delivery flags through the sum into the 32-bit carry of `steal_count`. The counts now lag their events by one cycle, as the node-read count already did (interface description, register map). |

## Targets and results

The table below compares the specification's targets with the latest
measured figures; the layout figures of release 1.0 come from its clean run
(top-route-12, commit 932a9eb), and the last column gives release 1.1's
top where ECO 1 changed it ("as release 1.0" for the lane and for figures
that the ECO does not touch). Paths through the SRAMs rest on their typical-only views,
so those timing figures are estimates.

| target | specification | measured | run, commit | release 1.1 (`jpb_eco1`, top-route-13-eco1, -14 and -15, one layout) |
|---|---|---|---|---|
| sustained rate, workload run | >= 1.0 probe per cycle, 100,352 probes | 1.0000 probes and 1.00000 results per cycle, backlog growth 0 | bench `test=workload`, e8142fd | as release 1.0 |
| testbench runs | all pass | 12 of 12 pass on RTL with the timing and offer checks; on the lane's gate netlist before them | `signoff` bench, 79a95bc; gatesim, lane-route-2 | 12 of 12 on the patched RTL (`test=clear` with the register sequence); 13 of 13 by `make bench-eco1` |
| mutants caught | >= 26 of 30, >= 14 of 20 control | default draw: top 30 of 30, 20 of 20; lane 30 of 30, 20 of 20. `--seed 2`: top 29 of 30, 19 of 20; lane 29 of 30, 17 of 20 | `signoff --only bench,mutants`, both seeds, 79a95bc (run record "Testbench mutants at both levels") | 30 of 30, 20 of 20; `--seed 2` 29 of 30, 19 of 20 |
| coverage | >= 90% lines and branches | top 100% of 732 lines and 301 branches; lane 100% of 304 and 129 | `signoff --only bench,coverage`, 79a95bc | 100% of 739 lines and 306 branches |
| lane setup and hold, both modes, SS/TT/FF | >= 0 | passed (+10.8 ps setup, +6.8 ps hold) | lane sign-off, top-route-12 (clean run of 932a9eb) | as release 1.0 |
| top setup and hold | >= 0 | setup +13.9 ps at SS in func, +193.3 ps at TT, +278.9 ps at FF, +768.8 ps in shift at SS; hold +15.0 ps at FF | top sign-off, top-route-12 (clean run of 932a9eb) | setup +8.9 ps at SS in func, +194.1 ps at TT, +279.7 ps at FF, +735.2 ps in shift at SS; hold +15.0 ps at FF |
| top port skew | <= 62.5 ps | 45.2 ps at worst | top sign-off, top-route-12 | 45.2 ps |
| top slew | <= 320 ps | no pin over in either mode at SS, TT or FF; worst 307.9 ps at SS (`_13350_/A2`) | top sign-off, top-route-12 | no pin over (sign-off electrical, 13 of 13) |
| top routing, DRC, LVS | clean | clean (router converged to 0 violations, also after the hold cells) | top sign-off, top-route-12 | clean (every net routed again to 0 violations) |
| top flat timing | >= 0 | setup +21.3 ps (func, SS, at `scan_out[23]`), +768.8 ps in shift; hold +4.9 ps (func and shift, FF, inside `u_lane3`); every lane port group at or below flat through the lane's view | `make flat-timing`, top-route-12 | setup +21.2 ps, hold +5.0 ps |
| lane clock pin slew at TT | <= 60 ps | 48.1 ps at worst, 0 of 2,384 pins over | lane sign-off, top-route-12 | as release 1.0 |
| lane routing, DRC, LVS | clean | clean | lane sign-off, top-route-12 | as release 1.0 |
| lane outline, utilization | 1.2:1 at 52% | 108.432 x 90.720 um, 56% after routing | lane sign-off, top-route-12 | as release 1.0 |
| top channels between lanes | <= 12 um | 9.94 um | top-place-7 | as release 1.0 |
| top outline | keep-out of a fifth of each side, north-east | 311.232 x 211.680 um, keep-out empty below M5 | top-place-7 | as release 1.0 |
| cells outside the approved list | 0 at every level | 0 in every netlist from synthesis to the final database, both levels | runs/cell_record.csv | 0 in the synthesised patched copy, the ECO stage and the final database |
| SLVT share | <= 32% at each level | final: lane 6.9% of 13,564 cells; top 5.0% of 20,681; none sequential or in the clock tree at either level (top-route-12) | runs/cell_record.csv | top 5.0% of 20,906 cells |
| total cells | about 112,000 | 54,627 (synthesis, WALKERS = 4) | "First synthesis: cell counts and recipe" (run record) | as release 1.0 |
| static IR drop | lane 1.0%, top 2.0% | lane 0.27%; top 1.46% at worst (sign-off, workload activity; estimates, typical-only SRAM views) | lane and top sign-off, top-route-12 | top 1.46% (estimate) |
| scan shift, four-state | every chain intact, no unknown control output | lane 6 chains intact (2,384 scan flops); top 32 chains intact (12,710 scan flops); no unknown control output on RTL or the top's netlist; both levels' chains as in their scan chain descriptions (top-route-12) | `make scan-shift-* four-state-*` | top 32 chains intact (12,711 scan flops); no unknown control output on the patched RTL or the ECO's netlist |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL: common wrappers, the lane and the top |
| tb/ | the testbench and the own behavioural SRAM models |
| model/ | reference model, case generator and the two Murphi protocol models |
| tests/ | scan chain description, scan shift and four-state simulations; tests/cases/ holds vector files and bad inputs written by the project |
| constraints/ | SDC by level and mode |
| flow/ | cell list, synthesis, the layout stages from scan swap to GDS, flat timing and IR scripts |
| designs/, signoff/ | design descriptions and sign-off configurations, with the locked limits |
| doc/ | specification, interface, integration notes, design review, protocol models |
| runs/ | run table, run records, layout pictures and the cell record |

## Tools and commands

The project needs the installed `signoff` command (the sign-off of every
level), OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make, all as installed on the build
machine with the ASAP7 kit under `$FLOW_HOME/platforms/asap7`. `make model`
also needs the Debian package rumur, and `make formal-walker` and
`make formal-result-reset` SymbiYosys with Yices; all three run outside
CI.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels and of `jpb_eco1` on the patched copy, cell-list checks, the lane through global placement with its fault checks, `signoff run --early` at every level, and the own checks' fault runs |
| `make` | both levels to GDS and the hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, DEF, SDC by mode and corner, scan chain description) under `build/handoff/`, with the cell record |
| `make signoff` | `make`, then the sign-off command on the lane and the top, flat timing, scan shift and four-state simulations, the floorplan check of the final databases with its fault run (`check-floorplan-final-fault`), and the hand-off SDC against sign-off's figures (`check-handoff-sdc`); the same for the ECO's top (`jpb_eco1`), and the tops' Liberty views against their own timing (`check-top-views`, its fault run, `check-top-views-eco1`); hours |
| `make -j3 release` | `signoff run --release` on the three levels of a build that `make signoff` has judged, into `build/signoff-release/` |
| `make integration-figures` | the figures section of the integration notes (`doc/integration_figures.rst`) from the build, after `make signoff`; `RUN_NAME`, `INTEGRATION_LANE_RUN` name the runs |
| `make synth` | approved cell list and synthesis of both levels |
| `make place-lane`, `make route-lane`, `make place-top`, `make route-top` | the layout stages of one level |
| `make handoff-sdc`, `make check-handoff-sdc`, `make check-handoff-sdc-fault` | the hand-off SDC of each level, mode and corner from the final databases; each read alone in OpenSTA and compared with sign-off's worst setup and hold (within 1 ps, no warning); the check's fault run |
| `make flat-timing`, `make ir-drop` | flat timing of the top with its lanes; own static IR drop estimate |
| `make scan-description` | scan chain description of each level from its final netlist and DEF (`build/handoff/<level>/<level>.scan.json`) |
| `make scan-shift-lane`, `make scan-shift-top`, `make four-state-rtl`, `make four-state-top` | scan shift through every chain, checked against the scan chain description; four-state reset simulation (Icarus) |
| `make check-scan-fault` | scan shift on broken lane netlists and on a broken lane description, each of which must fail; outside CI, since it needs the final lane netlist |
| `make bench` | the twelve testbench runs with Verilator, for developers |
| `make formal-walker`, `make check-formal-walker-fault` | proof (SymbiYosys) that a walker reserved for a steal is idle and that no walking walker has its last read in flight; a bounded search on a faulted lane, which must fail; outside CI |
| `make formal-result-reset`, `make check-formal-result-reset-fault` | proof (SymbiYosys) that lane mutant #105, the reset of `res_valid` lost, changes no output of the top; a bounded search on a top whose result stage also loses its reset, which must fail; outside CI |
| `make model` | the Murphi models of the steal and retire protocol |
| `make eco-source`, `make synth-eco1` | ECO 1: the release's sources copied to `build/jpb_eco1/src` with the patches of `eco/` applied; synthesis of the patched copy (the reference of the ECO's equivalence) |
| `make eco1` | ECO 1 on release 1.0's routed top: the edit, placement of the new cells and routing (`flow/eco1/eco.py`), fill and views, GDS |
| `make eco1-trial` | the one-buffer routing trial on release 1.0's routed top, with the nets whose wires changed |
| `make bench-eco1`, `make four-state-rtl-eco1` | all thirteen runs of the patched testbench, one by one; four-state on the patched RTL |
| `make signoff-eco1`, `make flat-timing-eco1`, `make scan-shift-eco1`, `make four-state-eco1`, `make check-floorplan-final-eco1`, `make check-handoff-sdc-eco1` | sign-off of `jpb_eco1` and the project's scripts on the ECO's top |
| `make check-top-views`, `make check-top-views-fault`, `make check-top-views-eco1` | the top's Liberty views against the routed top's own timing by port group (at most 1 ps optimistic, 10 ps pessimistic); the check on release 1.0's views, which must fail; the same check on release 1.1's top |

CI runs `.ci/run` on a clean checkout with an empty home folder. The script
installs make and Python 3 when they are missing and calls `make ci`. On
commit b357082 (release 1.1's documents) `.ci/run` took 7 min 54 s at 8
threads (`/usr/bin/time -v`, a fresh clone with an empty home and build
folder, no other job running; `ci: 8 passed, 0 failed`), and 8 min 14 s on
commit a236e41 in the same way. Earlier runs beside other jobs took 7 min
49 s (b54a677, beside a clean run), 15 min 3 s (2330a19, beside the ECO's
detailed route) and up to 13 min (d09aa4b, at a median load of 17.5 on the
15 CPUs). The steps of the run on d09aa4b, before ECO 1 added the function checks of `jpb_eco1` and its early check:

| step of `make ci` | seconds |
|---|---|
| function checks of `jpb` (mutants 246 s, run beside bench and coverage) | 248 |
| function checks of `jpb_lane` | 145 |
| approved cells, synthesis of both levels and the cell record, with fault runs | 65 |
| lane from scan swap to global placement, floorplan check | 148 |
| fault runs of the placement stages and the floorplan check | 67 |
| `signoff run --early` on the lane and the top | 100 |
| fault runs of the flat-timing and IR verdicts | 1 |

`make ir-drop` gives the project's own static IR estimate; it stood in
for the lane's power and ir checks while those stopped (up to lane-route-3)
and is kept as a cross-check.

Build results go to `build/`. `make` rebuilds every result from the
committed files; a stage is redone when the content of its inputs changes.
