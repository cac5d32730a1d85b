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

![Top level after routing and fill, four lanes and the reorder buffer in the east band (top-route-6)](runs/jpb_route.png)

The design is **not signed off** at the top; the lane is. From an empty
build folder, `make` took both levels from their synthesis netlists through
scan stitching, clock tree, routing, an ECO stage, fill, extraction and GDS
(lane-route-5, top-route-6), in separate runs: the lane to its views (42
minutes at 8 threads), then the top (16 minutes to detailed placement; its
tree stage was started three times, after two changes of the tree step,
and the last start took 95 minutes to the hand-off views). A single `make`
from a clean checkout has not been run since. The whole sign-off command
has been run on each level. The RTL is frozen (section below). Every miss
stands in `signoff/pending` with its figure and cause, and the run records
in `runs/` give the details.

Open items of the work so far:

- The lane (lane-route-5) is signed off: SIGNOFF PASS with 27 checks
  passed (setup +10.8 ps, hold +6.8 ps, clock pin slew 48.1 ps at worst,
  ir 0.27%, routing, drc and lvs clean), on the first build and again on
  the rebuild from an empty folder.
- The top (top-route-6, flow of commit 5e723ce with the lane-route-5
  views) ends in SIGNOFF FAIL with 25 checks passed; the clock pin slew,
  port skew, electrical and output budget misses of top-route-5 are gone.
  Open: hold -14.1 ps at FF (-5.6 ps at TT) where a scan flop,
  `u_cfg_reset_core_sync.stage2`, drives the next flop's scan input
  directly and the capture clock comes 66 ps later, and -3.9 ps at FF from
  `scan_in[29]` into its chain head; setup +21.5 ps. The ECO's threshold
  swaps cannot slow a path with no cell, and a delay cell inserted on the
  routed database made the router start the whole top over, so that step
  is not in the flow.
- Flat timing of the top with its lanes misses hold by up to 31.9 ps at FF,
  on input ports into the chain heads, whose budgets count from a mean
  clock arrival 27.9 ps earlier in the flat design than at sign-off, and on
  the register pair above; setup -3.7 ps on one path into a lane. 937
  drivers are unannotated, all without a net or a load.
- Scan shift passes at both levels (the top's 32 chains, 12,710 scan
  flops, all shifted intact), and so does the four-state run of the lane
  and of the top.
- Mutant survivors that change only a latency or a fairness that the
  specification leaves free (two in the lane, two at the top).
- The workload run makes no steals, so the steal-bound assertion is judged
  only in the runs that make them (split, steal_queue, lanes).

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
measured figures. Paths through the SRAMs rest on their typical-only views,
so those timing figures are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate, workload run | >= 1.0 probe per cycle, 100,352 probes | 1.0000 probes and 1.00000 results per cycle, backlog growth 0 | bench `test=workload`, e8142fd |
| testbench runs | all pass | 12 of 12 pass, on RTL and on the lane's gate netlist | `signoff` bench, gatesim, lane-route-2 |
| mutants caught | >= 26 of 30, >= 14 of 20 control | top 28 of 30, 20 of 20; lane 29 of 30, 19 of 20 | `signoff --only mutants`, ebc3c0d |
| coverage | >= 90% lines and branches | top 100% of 728 lines and 301 branches; lane 100% of 304 and 129 | `signoff --only coverage`, ebc3c0d |
| lane setup and hold, both modes, SS/TT/FF | >= 0 | passed (+10.8 ps setup, +6.8 ps hold) | lane sign-off, lane-route-5 |
| top setup and hold | >= 0 | setup +21.5 ps; hold -14.1 ps at FF, -5.6 ps at TT (one scan connection), -3.9 ps at FF (one scan input) | top sign-off, top-route-6 |
| top routing, DRC, LVS | clean | clean (router converged to 0 violations) | top sign-off, top-route-6 |
| top flat timing | >= 0 | setup -3.7 ps (SS), hold -31.9 ps (func, FF); lane internal hold 5.5 ps at worst | `make flat-timing`, top-route-6 with lane-route-5 |
| lane clock pin slew at TT | <= 60 ps | 48.1 ps at worst, 0 of 2,384 pins over | lane sign-off, lane-route-5 |
| lane routing, DRC, LVS | clean | clean | lane sign-off, lane-route-5 |
| lane outline, utilization | 1.2:1 at 52% | 108.432 x 90.720 um, 56% after routing | lane-route-5 |
| top channels between lanes | <= 12 um | 9.94 um | top-place-7 |
| top outline | keep-out of a fifth of each side, north-east | 311.232 x 211.680 um, keep-out empty below M5 | top-place-7 |
| cells outside the approved list | 0 at every level | 0 in every netlist from synthesis to the final database, both levels | runs/cell_record.csv |
| SLVT share | <= 32% at each level | final: lane 6.9% of 13,564 cells (lane-route-5); top 4.9% of 20,792 (top-route-6); none sequential or in the clock tree at either level | runs/cell_record.csv |
| total cells | about 112,000 | 54,627 (synthesis, WALKERS = 4) | runs/cell_counts.rst |
| static IR drop | lane 1.0%, top 2.0% | lane 0.27%; top 1.33% on VDD, 1.46% on VSS (sign-off, workload activity; estimates, typical-only SRAM views) | lane sign-off, lane-route-5; top sign-off, top-route-6 |
| scan shift, four-state | every chain intact, no unknown control output | lane 6 chains intact (2,384 scan flops), no unknown control output (lane-route-5); top 32 chains intact (12,710 scan flops), no unknown control output (top-route-6) | `make scan-shift-* four-state-*` |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL: common wrappers, the lane and the top |
| tb/ | the testbench and the own behavioural SRAM models |
| model/ | reference model, case generator and the two Murphi protocol models |
| tests/ | scan shift and four-state simulations; tests/cases/ holds vector files and bad inputs written by the project |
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
also needs the Debian package rumur; it runs outside CI.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, cell-list checks, the lane through global placement with its fault checks, `signoff run --early` at both levels, and the own checks' fault runs |
| `make` | both levels to GDS and the hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, DEF, SDC) under `build/handoff/`, with the cell record |
| `make signoff` | `make`, then the sign-off command on the lane and the top, flat timing, scan shift and four-state simulations, and the floorplan check of the final databases with its fault run (`check-floorplan-final-fault`); hours |
| `make synth` | approved cell list and synthesis of both levels |
| `make place-lane`, `make route-lane`, `make place-top`, `make route-top` | the layout stages of one level |
| `make flat-timing`, `make ir-drop` | flat timing of the top with its lanes; own static IR drop estimate |
| `make scan-shift-lane`, `make scan-shift-top`, `make four-state-rtl`, `make four-state-top` | scan shift through every chain; four-state reset simulation (Icarus) |
| `make bench` | the twelve testbench runs with Verilator, for developers |
| `make model` | the Murphi models of the steal and retire protocol |

`make ir-drop` gives the project's own static IR estimate; it stood in
for the lane's power and ir checks while those stopped (up to lane-route-3)
and is kept as a cross-check.

Build results go to `build/`. `make` rebuilds every result from the
committed files; a stage is redone when the content of its inputs changes.
