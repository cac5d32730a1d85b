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

![Top level after detailed placement (top-place-8)](runs/jpb_place.png)

The design is **not signed off**. It has been placed at both levels; scan
stitching, clock tree, routing, GDS and the full sign-off run are not done
yet, and `make` stops at the placed databases and the lane's placed views.

Open items of the work so far:

- Four mutant survivors change only a latency or a fairness that the
  specification leaves free; two more (a split grant one read before the
  midpoint) are specified but not yet reached by a test.
- Gate simulation of the lane fails from random start states, because two
  top-level assertions are enabled by the synchronised reset before it has
  acted (seen in a `signoff --only gatesim` run, not in CI).
- The workload run makes no steals, so the steal-bound assertion is judged
  only in the runs that make them (split, steal_queue).

## Targets and results

The table below compares the specification's targets with the latest
measured figures. Placed timing rests on placement parasitics, ideal clocks
and typical-only SRAM views, so those figures are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate, workload run | >= 1.0 probe per cycle | 1.0000 | bench `test=workload`, 99fabdf |
| testbench runs | all pass | 12 of 12 pass | `signoff --only bench`, 75a4c31 |
| mutants caught | >= 85% of 30, >= 70% of 20 control | 28 of 30, 20 of 20 (seed 1); 27 of 30, 17 of 20 (seed 2) | `signoff --only mutants`, 75a4c31 |
| coverage (from RTL freeze) | >= 90% lines and branches | 100% of 697 lines and 285 branches | `signoff --only coverage`, 75a4c31 |
| lane setup slack, placed, SS | >= 0 (plan: within 5% of 1.25 ns) | +181.6 ps (est.) | lane-place-3 |
| top setup slack, placed, SS | >= 0 (plan: within 5% of 1.25 ns) | +111.3 ps (est.) | top-place-8 |
| lane outline, utilization | 1.2:1 at 52% | 108.432 x 90.720 um, 52% at start | lane-place-3 |
| top channels between lanes | <= 12 um | 9.94 um | top-place-7 |
| top outline | keep-out of a fifth of each side, north-east | 311.232 x 211.680 um, keep-out empty below M5 | top-place-7 |
| cells outside the approved list | 0 at every level | 0 (synthesis) | runs/cell_record.csv |
| SLVT share | <= 32% at each level | lane 12.0%, top 12.1% (synthesis) | runs/cell_record.csv |
| total cells | about 112,000 | 54,627 (synthesis, WALKERS = 4) | runs/cell_counts.rst |
| setup and hold, all modes and corners, routed | >= 0 | not run | - |
| static IR drop | lane 1.0%, top 2.0% | not run | - |
| DRC, LVS | clean | not run | - |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL: common wrappers, the lane and the top |
| tb/ | the testbench and the own behavioural SRAM models |
| model/ | reference model, case generator and the two Murphi protocol models |
| tests/cases/ | vector files and bad inputs written by the project |
| constraints/ | SDC by level and mode |
| flow/ | cell list, synthesis, floorplan, power grid, scan swap and placement stages |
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
| `make ci` | the test command: lock, design, bench and mutants at the top, the lane tested in place, cell-list checks, the lane through global placement with its fault checks, and `signoff run --early` at both levels |
| `make synth` | approved cell list and synthesis of both levels |
| `make place-lane`, `make place-top` | floorplan, grid, scan swap and placement |
| `make bench` | the twelve testbench runs with Verilator, for developers |
| `make model` | the Murphi models of the steal and retire protocol |

Build results go to `build/`. `make` rebuilds every result from the
committed files; a stage is redone when the content of its inputs changes.
