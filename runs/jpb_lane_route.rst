===========================
Lane routing (``jpb_lane``)
===========================

The lane was taken from its synthesis netlist to GDS with the flow's own
stages: scan swap, floorplan, grid, pins, global placement with scan
stitching, repair, detailed placement, clock tree with two-corner setup and
hold repair in both modes, global route with repair, detailed route, fill,
extraction and GDS. The whole sign-off command was then run on the result.
Timing in the stage reports is at the slow corner for setup and the fast
corner for hold, with the SRAMs on their typical-only views, so the SRAM
paths are estimates.

1. lane-route-1
===============

The first pass used a clock tree with sink clusters of 20 within 40 um and
a hold margin of 8 ps.

.. table:: Stage figures of lane-route-1

   ===================  ==========  =========  ============  ==============
   stage                setup (ps)  hold (ps)  hold buffers  area (um2)
   ===================  ==========  =========  ============  ==============
   detailed placement   +78.1       +2.2       0             5,118
   tree, before repair  +35.7       -58.0      0             -
   tree, repaired       -23.4       +7.7       1,296         5,339
   global route         +6.8        +7.9       111           5,349
   extracted (own)      +27.8       -4.0       -             5,349
   ===================  ==========  =========  ============  ==============

Most hold repair sits on the SRAM inputs, whose Liberty hold time is 55 ps,
and on the short paths between gated and ungated registers. The clock
gates are put on their own tree by the builder and arrive about 100 ps
before the ungated registers.

The SRAMs were first joined to the output net of the nearest register
leaf. The clock path report showed the SRAM pin at 321 ps against 202 ps
for the earliest register: the 25 fF pin and its wire slowed the leaf, and
the nearest leaf was behind a clock gate. The stage now gives each SRAM a
BUFx12 at its pin, fed from the input of the nearest ungated leaf, which
brought the SRAM to 278 ps.

The detailed router ended with one violation after 64 iterations::

    violation type: Metal Spacing
        srcs: inst:u_queue.u_queue.u_macro net:slot_push_work\[21\]
        bbox = (8.7680, 48.1440) - (8.8190, 48.1920) on Layer M4

A rerouting ECO of that one net (destroy its wires, incremental global
route, detailed route) made the router sweep the whole lane again. It
reported 213 to 237 violations over three iterations without converging and
was stopped after 50 minutes; where those violations lay was not read.

The whole sign-off run on lane-route-1 ended in SIGNOFF FAIL with 20 checks
passed, lvs, drc, equiv, rtl, gatesim, crossings, structure, placement and
grid among them. The failures were:

.. table:: Sign-off failures of lane-route-1

   ==========  ====================================================  ===================
   check       figure                                                cause
   ==========  ====================================================  ===================
   routing     1 router violation (M4 spacing at the queue SRAM)     see above
   slack       hold -4.0 ps at FF, 5 endpoints, SRAM ``wd_in``       hold margin of 8 ps
   clocks      clock pin slew 115 ps at TT on 47 of 2,384 pins       sink clusters of 20
   electrical  5 pins at 321 to 323 ps against 320 ps                no slew margin
   parasitics  11 port nets partly annotated (``sts_level[*]``)      tool, see pending
   power, ir   stopped: pin ``sts_node_reads[2]:10`` not found       tool, see pending
   record      no row in runs/signoff.csv                            run without --record
   ==========  ====================================================  ===================

2. lane-route-2
===============

The second pass takes the fixes that these figures call for: sink clusters
of 10 within 20 um for the clock slew, a hold margin of 15 ps, and slew and
capacitance margins of 10% in the repair at global route.
The repair at global route of this pass still ran inside an incremental
route; the committed stage now repairs on the first route's parasitics and
routes again, after the incremental form ran over half an hour at the top.
The rerouting ECO stage was taken out of the flow after lane-route-1.

.. table:: Stage figures of lane-route-2

   ===================  ==========  =========  ============  ==============
   stage                setup (ps)  hold (ps)  hold buffers  area (um2)
   ===================  ==========  =========  ============  ==============
   detailed placement   +78.1       +2.2       0             5,118
   tree, before repair  +40.9       -50.2      0             -
   tree, repaired       +24.1       +14.7      1,979         5,412
   global route         +7.0        +15.0      98            5,422
   extracted (own)      +21.5       +8.8       -             5,422
   ===================  ==========  =========  ============  ==============

The 15 ps margin cost 683 more hold buffers than lane-route-1 and closed
hold at every corner. In the sign-off run, slack passed all 36 items (both
modes, SS, TT and FF), and so did lvs, equiv, crossings, structure,
placement, grid, corners, bench and coverage. The router again left the one
M4 spacing violation at the same place, the corner where the probe-queue
SRAM meets the directory SRAM; the macros abut there, and the fix is a gap
between them in the floorplan.

.. table:: Sign-off failures of lane-route-2

   ==========  ====================================================  ============================
   check       figure                                                before (lane-route-1)
   ==========  ====================================================  ============================
   routing     1 router violation, same place                        1
   slack       passed                                                hold -4.0 ps at FF
   clocks      clock pin slew 108 ps at TT on 30 of 2,384 pins       115 ps on 47 pins
   electrical  3 pins at 330 ps against 320 ps                       5 pins at 323 ps
   parasitics  11 port nets partly annotated                         the same
   power, ir   stopped: pin ``sts_node_reads[1]:10`` not found       the same
   ==========  ====================================================  ============================

The clock slew did not follow the smaller clusters. A leaf with pins over
the limit (``clkbuf_4_10__f_g_walker[3].u_walker.walk_clk``) is a BUFx12
driving 16 sinks within 9 x 16 um, and one in the ready slot drives 15 sinks
over 37 x 21 um, so the cluster settings did not reach the trees behind the
clock gates. The cause is not traced further yet.

The scan shift simulation passed on the lane-route-2 netlist (six chains of
394 to 398 flops, 2,384 scan flops), and so did the four-state runs of the
lane netlist and of the RTL. The own IR estimate (``make ir-drop``: global
activity 0.1, the specification's macro power, fed over the M6 pins) gave
3.50 mV on VDD and 4.00 mV on VSS on lane-route-2 (0.57% against the lane's
1.0%), and 0.58% on lane-route-1. It is an estimate, since the activity is
not the workload's.

3. lane-route-3
===============

The third pass is the first that ``make`` ran from the synthesis netlist
to GDS and views without a hand-run stage. It takes two changes: a gap of
2.16 um (eight rows) between the directory and the probe-queue SRAMs, so
that the wires along the directory's pin edge clear the queue's top edge,
and an ECO stage after detailed routing.

A trial of the same pass split every clock leaf of more than 8 registers
or 16 um of spread, with copies of the leaf buffer hung on the leaf's
input. It loaded the level above: parents of 23 to 31 sinks and 60 fF, an
80 ps slower leaf below them, and hold buffers on the bank loop. Global
route ended at -181 ps of setup against +6.8 ps in lane-route-2, and the
run was stopped there. The split is now left to the top (see
``cts.tcl``), and the lane's clock tree is that of lane-route-2.

.. table:: Stage figures of lane-route-3

   ===================  ==========  =========  ============  ==============
   stage                setup (ps)  hold (ps)  hold buffers  area (um2)
   ===================  ==========  =========  ============  ==============
   detailed placement   +79.7       +3.1       0             5,119
   tree, before repair  +47.6       -36.4      0             -
   tree, repaired       +9.2        +15.0      2,036         5,419
   global route         -10.6       +9.5       164           5,436
   routed, before ECO   -14.1       +1.4       -             5,436
   after ECO            +8.4        +1.4       -             5,436
   extracted (own)      +9.7        +1.4       -             5,436
   ===================  ==========  =========  ============  ==============

The router reached zero violations in its fifth iteration; the corner
between the two SRAMs is clean. The one setup miss after routing was the
enable of the ready slot's second clock gate
(``g_walker[0].u_walker.read_bank[2]`` to ``u_slot.u_second_gate.u_icg``,
-14.1 ps). The ECO stage extracts the routed wires, lets the repair swap
thresholds only, with a 10 ps margin, and checks that every swapped cell
keeps its outline and pin shapes. Here it swapped 11 cells to SLVT. The
repair also turned one hold buffer into a BUFx4 of the same footprint but
another pin A; the check caught it (the stage first stopped on it) and the
cell went back to its hold buffer (``make check-eco-fault`` repeats that
refusal).

The first form of the stage wrote the repair session's database. The
sign-off run then found 31 open nets in the GDS (``_00710_``: ``place1292/A``
does not reach ``_10265_/A``), and those nets had no wire left in the ECO
database although they had one after routing: the router's incremental
mode, which a swap needs in that session, dropped the wires of every net
the repair had touched. The stage now only records the swaps there and
applies them to the routed database in a separate Python step, which reads
the database on its own and checks that the number of routed nets is
unchanged (14,041 before and after). Hold at the fast corner is only
+1.4 ps, against +8.8 ps in lane-route-2, which leaves no margin for the
4 to 6 ps that flat timing can lose inside a block.

The whole sign-off run on lane-route-3 ended in SIGNOFF FAIL with 21 checks
passed. Slack passed all 36 items, both modes at SS, TT and FF (setup
+15.2 ps, hold +1.4 ps), and so did lvs, drc, equiv, rtl, gatesim,
crossings, structure, bench, coverage and mutants. Routing found no
violation; it failed only because the pending row of the SRAM corner was
still listed, and that row is gone now. The figures against lane-route-2:

.. table:: Sign-off failures of lane-route-3

   ==========  ======================================================  ==================================
   check       figure                                                  lane-route-2
   ==========  ======================================================  ==================================
   routing     clean (the pending row failed as unused)                1 router violation
   clocks      clock pin slew 63.9 ps at TT on 13 of 2,384 pins        108 ps on 30 pins
   electrical  2 pins at 320.3 and 321.0 ps against 320 ps              3 pins at 330 ps
   parasitics  11 port nets partly annotated                           the same
   power, ir   stopped: pin ``sts_node_reads[1]:10`` not found         the same
   ==========  ======================================================  ==================================

The parasitics miss has a precise cause now. Synthesis names each flop
after its register, so the flop that drives the port ``sts_node_reads[1]``
is the instance ``\sts_node_reads[1]``. The command's SPEF reader resolves
the port net's inner node ``sts_node_reads[1]:10`` as pin 10 of that
instance, fails, and drops the node (STA-1652). The project's flat timing
now reads renamed copies to avoid the clash; renaming the 11 flops in
synthesis would let the command's own check run. The own IR estimate on
lane-route-3 is 4.00 mV on VDD and 4.67 mV on VSS (0.67% against 1.0%).
The scan shift simulation (six chains of 394 to 398 flops) and the
four-state run passed on the lane-route-3 netlist.

4. lane-route-4
===============

The fourth pass follows two findings of lane-route-3 and one RTL change:

- The status registers of the lane now carry a ``_q`` suffix
  (``sts_level_q``, ``sts_node_reads_q``), so that no flop shares its name
  with a port net. This is an RTL change after the freeze; its reason is the
  parasitics failure of lane-route-3 above.
- After the tree, a leaf whose registers spread over more than 50 um of
  width plus height is split (``CTS_LEAF_SPAN``; the register count alone
  splits no leaf at 24). In this pass one leaf was split.
- The ECO stage swaps, after its setup repair, the driver of any pin within
  3% of the 320 ps slew limit at SS, and the buffer of any register clock
  pin over 62 ps there, to the next faster threshold flavour. A swap stays
  only where no register that it touches drops below the smaller of its
  slack before and the margin.

.. table:: Stage figures of lane-route-4

   ===================  ==========  =========  ============  ==============
   stage                setup (ps)  hold (ps)  hold buffers  area (um2)
   ===================  ==========  =========  ============  ==============
   detailed placement   +75.1       +2.3       0             5,114
   tree, before repair  +67.4       -50.2      0             -
   tree, repaired       +18.4       +14.9      2,108         5,423
   global route         -33.3       +10.4      102           5,433
   routed, before ECO   -63.3       +8.9       -             5,433
   after ECO            +15.8       +8.9       -             5,433
   ===================  ==========  =========  ============  ==============

The miss after routing was the walk loop into ``u_banks.g_bank[0]``
through ``_10034_`` (an AOI21xp5 at 276 ps of slew); the setup repair
swapped it and ``_10035_`` to SLVT. The slew step swapped one clock buffer,
``clkbuf_3_3_0_u_slot.second_clk``, to SLVT (76.0 ps at SS before). The
router reached zero violations.

Sign-off (``signoff run signoff/jpb_lane.toml``, whole, on lane-route-4):
setup +13.3 ps and hold +8.9 ps over both modes and all three corners;
parasitics, power (27.4 mW on the workload at TT) and ir (0.28% on VSS,
0.26% on VDD, against 1.0%) now run and pass, as do electrical (worst
slew 271.7 ps at SS), routing, drc and lvs. The one open check is clock
pin slew at TT: 69.9 ps on 10 of 2,384 pins, all on the leaf of
``clkbuf_3_3_0_u_slot.second_clk``. Its ten registers lie within 5 x 4 um,
but the tree builder placed the leaf buffer 36 um east and 27 um south of
them, beside a dummy load (``clkload22``) that it uses for balancing, so
the 60 um leaf wire sets the slew. The split judges the registers' spread
and not the buffer's distance, and the SLVT swap was not enough. Moving
such a buffer to its registers would shift that wire to the level above; it
was not tried in this pass. The scan shift simulation (six chains of 394 to
398 flops, 2,384 scan flops) and the four-state run passed on the
lane-route-4 netlist.

5. lane-route-5
===============

The fifth pass changes the clock tree step after the build (``cts.tcl``,
far sinks): a register more than ``CTS_LEAF_REACH`` (40 um, Manhattan)
from its leaf buffer moves to the nearest leaf of the same root and level
whose buffer lies within that reach and under half the old distance, and
a leaf buffer that still stands over 40 um from the centre of its
registers moves there with its dummy loads. In this pass 16 registers
moved to a nearer leaf and 9 leaf buffers moved to their registers, among
them ``clkbuf_3_3_0_u_slot.second_clk`` (57.7 um), the leaf of
lane-route-4's slew miss. The ECO stage now also has a hold step (slower
threshold flavour along paths under 5 ps of hold at FF); in this pass it
found no such endpoint and swapped nothing.

.. table:: Stage figures of lane-route-5 (flow's own timing)

   ===================  ==========  =========  ============  ==============
   stage                setup (ps)  hold (ps)  hold buffers  area (um2)
   ===================  ==========  =========  ============  ==============
   detailed placement   +75.1       +2.3       0             -
   tree, before repair  +75.4       -50.4      0             -
   tree, repaired       +10.6       +14.9      2,094         5,421
   global route         -89.3       +4.3       -             -
   global route, rep.   +6.0        +9.6       91            5,431
   routed, after ECO    +10.0       +6.8       -             5,431
   ===================  ==========  =========  ============  ==============

The router reached zero violations. Sign-off (``signoff run
signoff/jpb_lane.toml --record``, whole, on lane-route-5) ended in
**SIGNOFF PASS** with 27 checks passed: setup +10.8 ps (SS, an input port
``stl_in_work[42]`` to its register) and hold +6.8 ps (FF) over both modes
and all three corners; clock pin slew at TT 48.1 ps at worst against 60 ps
(0 of 2,384 pins over); electrical worst slew 213.8 ps at TT; power
27.35 mW at TT on the workload; ir drop 0.26% on VDD and 0.27% on VSS
against 1.0%; routing, drc and lvs clean. Its power and ir figures rest on
the SRAM macros' abstract Liberty power and are estimates. The scan shift
simulation (six chains of 394 to 398 flops, 2,384 scan flops, all shifted
intact) and the four-state run (2,400 cycles after reset, no unknown
control sample) passed on the lane-route-5 netlist.

The lane's pre-route stages ran with the flow of this pass; the flow's
common files (``load.tcl``) and the ECO script were edited after the
lane's stages were stamped, with the lane's behaviour left as it was run
(the hold-repair option defaults to the lane's setting, and the ECO hold
step found nothing), so the next ``make`` reruns the lane's stages and is
expected to give the same database.

On a new build machine with an empty build folder, ``make`` rebuilt the
lane from synthesis to its views with the flow of commit 44edcd3 at 8
threads, in 42 minutes. The routed database gave the same figures (+10.0
ps of setup and +6.8 ps of hold in the flow's final report, 0 router
violations), and ``signoff run signoff/jpb_lane.toml --record -j 4`` again
ended in SIGNOFF PASS with 27 checks passed and the same figures (setup
+10.79 ps, hold +6.84 ps, power 27.351 mW); the scan shift simulation
passed as before. The top's later flow changes (scan chain ends, the
spread-leaf split and the ECO hold target) are settings of the top alone;
their scripts were edited after this rebuild, so the lane's stamps name the
older files.
