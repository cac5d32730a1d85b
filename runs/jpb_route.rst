=====================
Top routing (``jpb``)
=====================

The top was taken from its synthesis netlist (12,056 cells) around four
copies of the routed lane, read through its abstract LEF and Liberty views
written one corner a session from lane-route-1's extracted database. Its
stages are those of the lane, with the lanes left on the tree builder's
macro tree so that their insertion delay from the views is balanced, and
the reorder buffer's 16 SRAM clock pins on own buffers. This first pass
(top-route-1) was run to GDS however dirty, to list every miss.

1. Clock tree
=============

A trial with the lanes' placed views (ideal clocks inside the lane) gave a
lane clock pin of about 170 fF, so the builder put two lanes on one leaf
with 600 ps of wire and delayed every top register by up to 1.5 ns. With
the routed views the pin is light, and macro clusters of 4 within 30 um
keep each lane on a leaf of its own. The top's registers then sit at a mean
arrival of about 580 ps, against 180 ps at the lane clock pins, since they
are balanced to the pins plus the lanes' own insertion.

The first repair after the tree stopped in legalisation: a hold buffer in
the west band's fence could not be placed, because repair cells join no
group. Every legalisation now adopts the cells that repair puts inside a
fenced region, with the wide displacement of the placement stage.

.. table:: Stage figures of top-route-1

   ===================  ==========  =========  ============  ==============
   stage                setup (ps)  hold (ps)  hold buffers  area (um2)
   ===================  ==========  =========  ============  ==============
   detailed placement   -4.1        +16.2      0             -
   tree, before repair  -161.4      -122.5     0             -
   tree, repaired       +0.7        +7.2       2,107         44,054
   global route         -312.3      -10.0      -             -
   global route, rep.   -196.1      +3.4       225           44,078
   ===================  ==========  =========  ============  ==============

2. Global route
===============

Global routing had no overflow on any layer (M2 18%, M3 16%, M4 17%, M5
8%, M6 10%, M7 0.4% of the tracks). Setup fell from +0.7 ps to -312 ps on
the routed parasitics. The worst paths are the scan inputs in functional
mode, from the south-west scan ports to the lanes' ``scan_in`` pins::

    Startpoint: scan_in[22] (input port clocked by core_clk)
    Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by core_clk)
       560.0 1141.8 v input external delay
        32.3 1176.7 v input120/Y (BUFx3_ASAP7_75t_SL)
       330.7 1507.4 v place2783/Y (BUFx12f_ASAP7_75t_SL)
        71.3 1578.7 v u_lane3/scan_in[4] (jpb_lane)
                   -196.1   slack (VIOLATED)

Two causes meet there. The lane's view keeps the arc from ``scan_in`` to its
first scan flop although ``scan_en`` is 0 in functional mode, so the top
times a path that cannot carry data in that mode. And the wire across the
die has no repeaters: the electrical repair on routed parasitics ran over
half an hour at the top without finishing, twice, and was turned off there,
so long nets rest on the repair after the clock tree, which used placement
parasitics. The report after repair lists 56 pins over the slew limit, up
to 760 ps against 320 ps. The fixes for the next pass are lane views by
mode, and repeaters on long nets before global route (``repair_design``
with a maximum wire length).

3. Detailed route
=================

One router iteration took about 45 minutes, so the top stops after
iterations 0 and 1. Iteration 0 ended with 3,631 violations.
Iteration 1 left 1,131 violations, 681 of them on M2 and 296 on M3.

.. table:: Router violations of top-route-1 by kind

   ========================  =====
   kind                      count
   ========================  =====
   end-of-line keep-out      542
   metal spacing             199
   short                     110
   end-of-line spacing       102
   recheck                   100
   cut spacing               77
   ========================  =====

4. Final figures
================

After fill and the flow's own extraction, setup is -152.3 ps (TNS -785 ps)
and hold -5.2 ps, both estimates, with 57 pins over the slew limit (up to
759 ps). Utilization is 67% of the core, lanes and reorder SRAMs included.
The scan shift simulation passed through all 32 chains (89 to 440 flops,
12,704 scan flops) and the four-state run passed, both on the netlist of
the global-route database of this run, which differs from the final one by
fill only.

5. Sign-off run
===============

The whole sign-off run on top-route-1 (lanes from lane-route-2) ended in
SIGNOFF FAIL with 20 checks passed, among them parasitics, power (55.9 mW),
gatesim, rtl, equiv, crossings, constrained, sdc, exceptions, corners,
bench, coverage and mutants. The failures were:

.. table:: Sign-off failures of top-route-1

   ==========  ===========================================================  =============================================
   check       figure                                                       cause
   ==========  ===========================================================  =============================================
   routing     router violations (cut spacing on V3 to V5, cut shorts)      first pass, two router iterations
   drc         M4 bends and spacing, V4 and V5 spacing, beyond stock        the same router violations
   lvs         54 shorts                                                    the same router violations
   slack       setup -113 ps in func at SS (11 scan-port paths)             scan arcs in the lane view, unrepeated wires
   slack       hold -5.2 ps at FF on ``u_steal_arbiter.stl_grant[2]/SI``    hold margin met at global route, lost routed
   electrical  51 pins over 320 ps at SS, up to 759 ps                      no electrical repair on routed parasitics
   clocks      clock pin slew 87 ps at TT on 13 of 3,174 pins               not traced yet
   ir          4.43% on VDD, 3.74% on VSS (limit 2.0%)                      reorder-buffer SRAMs at the east edge
   structure   23 constant outputs, 21 unread inputs not listed             listed since, a structure-only run passes
   levels      the lane's run fails                                         see runs/jpb_lane_route.rst
   ==========  ===========================================================  =============================================

The static drop peaks at the reorder-buffer SRAMs (31 mV at
``u_rob.g_bank[5]``, 291.4 x 117.1 um), which sit next to the keep-out and
the east edge. The strap density over the east band and the bump points
near it are the first things to look at; neither was analysed in this
run.

6. Flat timing
==============

``make flat-timing`` read both levels' own netlists and SPEF files (the
flow's extraction, lane copies by ``read_spef -path``), both modes at the
slow and fast corners:

.. table:: Flat timing of top-route-1 with lane-route-2

   ======  ======  ==========  =========  ====================
   mode    corner  setup (ps)  hold (ps)  lane internal hold
   ======  ======  ==========  =========  ====================
   func    slow    -216.9      +4.7       +33.6
   func    fast    +35.5       -5.6       +8.8
   shift   slow    +754.7      +13.9      +39.9
   shift   fast    +994.6      -0.4       +8.8
   ======  ======  ==========  =========  ====================

Every run reports 904 drivers without parasitics, so these figures are
partial. The lanes' internal hold at the fast corner is the same 8.8 ps as
the lane's own sign-off, with no loss from the flat reading.

7. top-route-2
==============

The second pass is the first that ``make`` ran from the synthesis netlist
to GDS, on the lane-route-3 views, with the fixes that top-route-1 called
for:

- The placer had drawn the port buffers of the scan ports from the
  south-west corner to the lanes' pins in the channel, 126 um away, and
  left the wire from each port bare. A new first step of the repair stage
  (``repeaters.tcl``) puts every port buffer back at its port and repairs
  with a repeater at least every 45 um and a 25% slew and capacitance
  margin: 2,449 buffers in 1,058 nets. In a trial on the top-route-1
  placement the whole clock-tree stage then took 5 minutes instead of 18,
  and the global-route stage 4 instead of 83.
- The electrical repair on the first route's parasitics was tried at the
  top again and had not finished after 17 minutes on one thread, so the
  top still relies on the repeaters of the placement stage.
- In ``func`` a core_clk scan input reaches only scan-mux inputs that are
  not selected, so its input delay there is now 250 ps (specification,
  section 9.1). At 560 ps the repeated wires still missed by 38 ps.
- The grid above M6 is two to three times denser (M7 every 5.4 um, M8 and
  M9 every 6.4 um), since the east band draws about 80 mA of VDD on a fifth
  of the area and most of top-route-1's drop lay along the M9 straps. Each
  bump now feeds every strap under its 16 um pad (180 VDD and 192 VSS
  points).
- Clock leaves of more than 8 registers or 16 um of spread are split after
  the tree (205 leaves, 259 buffers), as long as the level above stays at
  12 sinks; the sink clusters are 10 within 20 um as in the lane.
- The hold margin is 15 ps as in the lane, the router runs up to 30
  iterations, and the ECO stage swaps thresholds after routing.

.. table:: Stage figures of top-route-2

   ===================  ==========  =========  ============  ==============
   stage                setup (ps)  hold (ps)  hold buffers  area (um2)
   ===================  ==========  =========  ============  ==============
   repeaters            -206.2      -          -             43,898
   repaired             +1.1        -          -             43,896
   detailed placement   +3.5        +17.7      0             43,896
   tree, before repair  -416.7      -138.3     0             -
   tree, repaired       -27.9       +11.5      3,557         44,439
   global route         -58.8       +0.8       314           44,471
   routed and ECO       -30.4       +1.6       -             44,471
   ===================  ==========  =========  ============  ==============

The global route had no overflow (12.8% of the resources used). The router
went from 7,052 violations after iteration 0 to 1,256, 975 and then 1, and
ended clean after the seventh pass, in about 50 minutes. The ECO stage
found no threshold swap to make: its repair only offered to turn a hold
buffer into a BUFx4 with other pins, which the stage refused.

The setup miss is one path family at the slow corner: from the steal
crossbar's ``stl_in_valid[3]`` through two hold buffers (253 ps), the
popcount of the steals and the 32-bit carry of ``u_reg_core.steal_count``
to its top bits (-30.4 ps on bit 31, four endpoints). The launching flop
also drives short paths that needed the hold buffers, and the capture flop
is clocked 60 ps earlier. Registering the steal count's increment in the
RTL would take the carry out of that cycle; that is an RTL change, which
the freeze allows on this report, and was not made in this pass.

The whole sign-off run on top-route-2 (lanes from lane-route-3) ended in
SIGNOFF FAIL with 21 checks passed. Routing, drc, lvs and ir found nothing
and failed only because their pending rows from top-route-1 were still
listed; those rows are gone now. Power is 56.7 mW at TT for the workload
(51.5 mW of it in the lanes' and SRAMs' stated power, so an estimate).

.. table:: Sign-off of top-route-2 against top-route-1

   ==========  ===================================================  ===================================
   check       top-route-2                                          top-route-1
   ==========  ===================================================  ===================================
   routing     clean                                                1,131 router violations
   drc, lvs    clean                                                markers and 54 shorts
   slack       setup -30.4 ps at SS on 3 endpoints; hold +1.6 ps    setup -113 ps, hold -5.2 ps
   electrical  10 pins up to 385 ps against 320 ps                  51 pins up to 759 ps
   clocks      clock pin slew 61.6 ps at TT on 1 of 3,174 pins      87 ps on 13 pins
   ir          1.33% on VDD, 0.90% on VSS (limit 2.0%)              4.43% and 3.74%
   levels      the lane's run fails                                 the same
   ==========  ===================================================  ===================================

The slew misses sit at repeater inputs, where a route around a lane came out
longer than the placement estimate that the repeaters were spaced by. The
scan shift simulation passed through all 32 chains (12,704 scan flops) and
the four-state run passed, both on the top-route-2 netlist.

``make flat-timing`` read both levels' netlists and the sign-off run's
SPEF files, with every loaded driver annotated now (906 drivers without a
wire: 841 unconnected clock-tree dummy loads and 65 nets that nothing
reads):

.. table:: Flat timing of top-route-2 with lane-route-3

   ======  ======  ==========  =========  ====================
   mode    corner  setup (ps)  hold (ps)  lane internal hold
   ======  ======  ==========  =========  ====================
   func    slow    -30.4       +18.6      +34.3
   func    fast    +214.6      -9.2       +1.4
   shift   slow    +671.3      +26.3      +39.5
   shift   fast    +955.1      -5.3       +1.4
   ======  ======  ==========  =========  ====================

Both hold misses run from ``m_result_tready`` to ``u_egress.skid_valid``.
The port budget counts from the mean clock arrival, and read flat that mean
takes in the lanes' registers too (245 ps at FF, against 290 ps over the
top's own registers), so the input's minimum delay starts 45 ps earlier
than in the top's own sign-off run, which passes hold. The lanes keep the
1.4 ps of internal hold of their own run.

8. top-route-3
==============

The third pass of the top takes the registered steal and no-work sums of
the register block (an RTL change after the freeze, for the steal-count
carry of top-route-2), the views of lane-route-4, and a detour step in the
repeater stage: a two-pin wire whose ends lie on either side of a lane,
within its rows, is led through the spine by a chain of BUFx4 buffers at
most 90 um apart, since above a lane the top routes north-south only. It
led 29 wires with 84 buffers. The ECO stage's slew step first made clock
buffers SLVT; the cell record caught that, the step was limited to LVT for
clock drivers, and the ECO and final stages of both levels were run again.

.. table:: Stage figures of top-route-3 (flow's own timing)

   ===================  ==========  =========  ==============
   stage                setup (ps)  hold (ps)  area (um2)
   ===================  ==========  =========  ==============
   repeaters            -626.9      -          43,911
   resize               +0.3        -          43,907
   detailed placement   +2.5        +16.3      -
   tree, repaired       -66.9       +8.4       44,520
   global route         -52.8       -1.3       -
   routed, after ECO    -8.9        -2.6       44,537
   ===================  ==========  =========  ==============

The router reached zero violations. Sign-off (``signoff run
signoff/jpb.toml``, whole, on top-route-3) ended in SIGNOFF FAIL with 17
checks passed, among them routing, drc, lvs, grid, macros, sdc and
electrical: the detours cleared the ten slew misses of top-route-2.
Slack is open at -4.0 ps of setup on one input-port path
(``s_probe_tuser[11]`` to ``u_ingress.ready_q``) and -2.5 ps of hold at FF
into the write enable of one ROB macro; the steal-count miss is gone.

Two faults of this pass's own flow decide the rest:

- The detour step named each buffer and its output net alike. The netlist
  reader of gatesim, equiv, rtl, structure, crossings, power and ir
  refuses such a netlist (a cell named as an existing signal), the SPEF
  reader leaves those 74 nets partly annotated (parasitics), and the
  project's flat timing stops as incomplete on the same nets. The step now
  gives its nets a ``_net`` suffix; that form has not been run.
- The repair after the tree put SLVT buffers on two long clock nets, and
  the tree builder hung registers of the register block and the reset
  synchronisers in the east band's south on leaves whose buffers stand in
  the channel between the south lanes, so those leaf wires cross a lane and
  detour through the spine: 30 clock pins up to 272.4 ps of slew at TT.
  The clock repair now takes SLVT cells on clock nets to their LVT twins
  (not yet run); the leaves that cross a lane are not yet handled.

The project's scan shift trace of this netlist also stops (a reset
synchroniser's first stage not recognised, scan enable pins not traced
to ``scan_en``); its cause is not yet found. The four-state run of the top stops at
compilation on the same name clash (Icarus: ``detour10_05603`` already
declared as a net). The pictures under runs/ are of this pass.

9. top-route-4 (stopped at detailed route)
==========================================

The fourth pass takes the views of lane-route-5, the detour nets' new
names, the clock repair's SLVT-to-LVT step, and the far-sink step after
the tree (``CTS_LEAF_REACH`` 40 um, ``CTS_REACH_SINKS`` 12): 18 registers
moved to a nearer leaf, among them the four of the register block that
had hung on ``clknet_4_10__leaf_core_clk_regs`` 160 um away across a lane,
and three leaf buffers moved to their registers (``clkbuf_4_1__f``, 76 um,
and the clock wire buffers behind top-route-3's slow pins, 62 and 104
um). The 30 clock pins of top-route-3's slew miss are the registers of
exactly these four leaves (4 + 8 + 6 + 12).

The tree stage ended at -155.1 ps of setup and -18.6 ps of hold, and
global route, after its repair, at -114.1 ps; the pass was stopped in the
detailed route. The worst path at global route ran from ``u_rob.head[1]``
into a ROB macro's read address through three HB4xp67 delay cells of 114
to 148 ps each at SS. Trials on the tree stage's database, each repair run
alone (flow's own timing, placement parasitics):

.. table:: Tree-stage trials of top-route-4

   =====================================  ==========  =========  ============
   trial                                  setup (ps)  hold (ps)  hold buffers
   =====================================  ==========  =========  ============
   as run                                 -155.1      -18.6      4,419
   without the far-sink step              -155.1      -18.6      4,433
   without the SLVT-to-LVT step           -155.1      +10.6      4,237
   hold repair held to setup              -3.2        -18.6      2,348
   =====================================  ==========  =========  ============

Before repair the tree stood at -98.5 ps of setup and -153.0 ps of hold.
Most of the hold demand is at the ROB macros: their write registers sit
behind clock gates on the tree's gated branch, at 287 ps at FF, while the
macros' clocks hang on the ungated branch at 404 to 410 ps, and the macros
ask 55 ps of hold. Driving the macros' clock buffers from the leaf nets
instead of the level above moved their clock by 6 ps only (trial), so
that change was dropped. The repair that was allowed to break setup paid
for hold with the delay cells on setup-critical paths (a lane's
``sts_offer_entry`` to ``u_steal_arbiter.donating[1]`` through four
HB4xp67); held to setup it leaves the last hold misses to the global-route
repair and the ECO stage's hold step. The top now runs its hold repairs
held to setup (``HOLD_ALLOW_SETUP = 0``); the far-sink step stays, since
it changes neither figure and takes the slow leaves apart.

The ECO stage's new hold step was tried on top-route-3's routed database:
it took the ROB bank 7 write enable from -2.5 to +11.5 ps by swapping its
launching flop from LVT to RVT, and a scan path from +4.2 to +14.8 ps, with
no rerouting. A delay cell inserted there instead made the router start
the whole top over (track assignment of all nets), so that form was
dropped.

10. top-route-5
===============

The fifth pass runs the flow of commit d69c58f on the views of
lane-route-5: hold repair held to setup at the tree and at global route,
the far-sink step, and the ECO stage's hold swaps (six of them). Its build
folder is no longer on the machine, so the figures below are the ones
written down from the stage reports and the sign-off summary when the run
ended; no excerpt of those reports is kept.

.. table:: Stage figures of top-route-5 (flow's own timing)

   ================================  ==========  =========  ============
   stage                             setup (ps)  hold (ps)  hold buffers
   ================================  ==========  =========  ============
   tree, before repair               -98.5       -153.0
   tree, repaired                    -3.2        -18.6      2,348
   global route, before repair       -174.7      -33.3
   global route, repaired            -5.7        +12.5      97
   detailed route, before the ECO    -12.2       +1.4
   final                             +14.1       +5.5
   ================================  ==========  =========  ============

The router ended with 0 violations; the cell area was 44,583 um2 and the
cell record passed. The sign-off command (``--record -j 8``) ended in
SIGNOFF FAIL with 17 checks passed. Gate-level simulation, equivalence,
rtl, structure, crossings, power, ir and parasitics passed for the first
time at the top. The misses:

- slack: output setup -3.3 ps in func at SS on 2 of 108 outputs, from
  ``u_rob_write.g_stage[4].build[11]/QN`` to ``scan_out[30]``;
- electrical: slew 351.9 ps at SS against 320 ps on
  ``u_core_reset_sync.stage1/CLK`` and ``stage2/CLK``;
- clocks: clock pin slew at TT up to 346.5 ps on 6 of 3,180 pins (the
  same reset synchroniser leaf), and core_clk port skew 87.7 ps at SS on 2
  of 137 port registers, ``u_steal_crossbar.g_work[1].work[37]`` the worst.

The flat timing script missed hold by 5.4 ps in shift at FF, with 937
drivers unannotated (872 without a net, 65 without a load), and read
11.0 ps of hold inside the lanes. The project's scan trace stopped on a
scan-enable buffer chain deeper than its search bound, so scan shift of
the top failed; four-state of the top was not run.

The output miss sits on a scan chain end: the stitcher cut each domain's
serpentine into chains, so a chain began and ended wherever its part of
the serpentine did, here in the ROB's east band, across the die from the
scan ports in the south-west corner. Which port the worst port-skew
register served was not read out in that run. The next pass gives each
top chain the flops nearest its two ports as its ends
(``SCAN_ENDS_AT_PORTS``), and the trace follows repeater chains of any
length, with a loop check in place of the bound.

11. top-route-6
===============

The sixth pass is the first from an empty build folder on a new machine:
``make`` rebuilt the lane (lane-route-5 again, same figures) and took the
top from synthesis to its views with the flow of commit 5e723ce at 8
threads. It brings three changes, each for a miss of top-route-5:

- scan chain ends (``SCAN_ENDS_AT_PORTS``): each top chain starts and
  ends on the free flops nearest its scan ports. The heads now stand 40 to
  76 um from the ports in the west band (``u_ingress``), where they had
  stood wherever the serpentine cut fell;
- spread leaves (``CTS_SPREAD_SPLIT``): the first tree of this pass hung
  the reset synchroniser (south channel, x = 134 um) and four west-band
  registers (x = 15 um) on one leaf, ``wire5707``, and the far-sink step
  moved its buffer to their centre, inside the south-west lane, from where
  the legaliser put it in the spine; the net spanned 197 um and
  ``u_core_reset_sync.stage2`` sat at 635 ps of latency. Such a leaf is now
  cut into groups within the reach, each on its own copy of the leaf
  buffer, driven from the nearest input net of the same depth. A first
  form that split every leaf over the reach, centre in a block or not,
  hung six copies and two ROB macros' clock buffers on one channel net
  (``clknet_4_10_0_core_clk_regs``, 12 loads over 199 um), and the macros'
  clock came 90 ps later: hold -112.8 ps at the tree (trial, stopped at
  global route). Only leaves whose centre falls inside a block are split
  now; in this pass that is ``wire5707`` alone, with 2 added buffers;
- the ECO's hold target at the top rises to 15 ps (``ECO_HOLD_TARGET``),
  for the 10.9 ps by which flat timing read hold below the top's own
  figure in top-route-5.

.. table:: Stage figures of top-route-6 (flow's own timing)

   ================================  ==========  =========  ============
   stage                             setup (ps)  hold (ps)  hold buffers
   ================================  ==========  =========  ============
   tree, before repair               -98.7       -149.0
   tree, repaired                    -47.1       -18.6      2,143
   global route, before repair       -236.4      -38.5
   global route, repaired            -10.7       +2.0       79
   detailed route, before the ECO    -4.4        -21.5
   final                             +21.5       -14.1
   ================================  ==========  =========  ============

The tree stage's worst path after repair ran from
``u_cfg_reset_core_sync.stage2`` in the south-east corner, whose leaf
(``wire5708``) hangs on the channel net 115 um away at 610 ps of latency,
along the reset into ``u_reg_core`` at 470 ps (-47.1 ps); global route's
was an input, ``scan_in[8]``, across the die into ``u_lane1`` (-10.7 ps).
The router ended with 0 violations; the cell area was 44,571 um2, with
4.9% SLVT cells and none sequential or in the clock tree (cell record,
passed). The ECO made 130 hold swaps and 2 slew swaps and left 16
endpoints under its 15 ps target.

Sign-off (``signoff run signoff/jpb.toml --record -j 8``) ended in SIGNOFF
FAIL with 25 checks passed. Electrical, clocks and levels failed only
because their pending rows of top-route-5 had nothing left to cover: the
reset synchroniser's clock pins and the port skew now pass, as does every
output budget (the scan output miss is gone with the chain ends). The one
open check is slack:

.. code-block:: text

   fail hold/func/FF: -0.014111 ns (at least 0), u_cfg_reset_core_sync.stage2/QN
        to u_reg_core.config_loaded/SI; 2 of 8209 endpoints miss, by 0.01804 ns in all
   fail hold/func/TT: -0.00556 ns (at least 0), u_cfg_reset_core_sync.stage2/QN
        to u_reg_core.config_loaded/SI; 1 of 8209 endpoints miss
   (shift alike; the second FF endpoint is scan_in[29] to u_ingress.in_flight[10]/SI, -3.9 ps)

Setup is +21.5 ps at worst, power 166.3 mW at TT, static IR drop 1.33% on
VDD and 1.46% on VSS against 2.0% (estimates: the SRAMs have typical-only
views), drc, lvs and routing clean. The first miss is a scan connection:
``stage2`` drives the next flop's scan input with no cell between, so the
ECO's threshold swaps have nothing to slow, and the capture flop sits on
``u_reg_core``'s gated branch 66 ps after the launch at FF. At global route
the flow had read it above +2.0 ps; the routed clock wires moved it by
more than 20 ps. Trials on the final database (sign-off's parasitics):
the leaf buffer ``wire5708`` swapped to RVT gave -7.1 ps, with its parent
``clkbuf_4_10_0_core_clk_regs`` as well -4.1 ps, and the capture flop in
LVT -5.5 ps, none a pass. A delay cell inserted in front of the two scan
inputs on the routed database (an HB2xp67 and an HB1xp67, +20.2 and +9.2
ps of hold as timed before routing), followed by the incremental global
route and the detailed route, took up every net: the router's track
assignment ran over all of the top's wires, and its first pass stood at
294,360 violations at 40%. It was stopped, and the step was left out of
the flow. The misses stay open in the pending list.

The project's own scripts on top-route-6: scan shift of the top passed
(32 chains of 89 to 441 flops, 12,710 scan flops, all shifted intact), the
four-state run passed (2,400 core and 300 cfg cycles after reset, no
unknown control sample), and flat timing with lane-route-5 failed in all
four runs:

.. table:: Flat timing of top-route-6 with lane-route-5

   ==========  ==========  =========  ===========================
   run         setup (ps)  hold (ps)  lane internal hold (ps)
   ==========  ==========  =========  ===========================
   func, SS    -3.7        -13.4      25.5 to 27.6
   func, FF    +243.5      -31.9      5.5 to 7.3
   shift, SS   +756.1      -11.0      40.4
   shift, FF   +997.8      -28.5      11.0
   ==========  ==========  =========  ===========================

Every run left 937 drivers unannotated, all without a net (872) or a load
(65). The flat hold misses are input ports into the chain heads
(``scan_in[29]`` to ``u_ingress.in_flight[10]`` the worst) and
``s_probe_tvalid`` into ``u_ingress.port_valid``, whose budgets count
from the mean clock arrival at the registers: in the flat design those
include the lanes' own, and the mean came out 27.9 ps earlier than
sign-off's at FF (255.6 against 283.5 ps); and the register pair of the
sign-off miss (-14.1 ps). The setup miss is
``u_reg_core.ctl_enable[1]`` into ``u_lane1/ctl_enable_q``, 25 ps worse
flat than with the lane's view.

The floorplan check on both final databases (``make
check-floorplan-final``) first stopped at the top on a call that this
OpenROAD has no more (``odb.dbWireShapeItr``, in the keep-out's wire
walk), and at the lane on the utilization target, which it applied to the
routed database with its fill, and on 639 scan-enable pins behind buffer
chains deeper than its trace's bound of 12. The check now walks wires by
``dbWirePathItr``, leaves fill and decap cells out of the utilization and
writes a routed database's figures down without holding them to the
floorplan's target, and follows repeater chains of any length. Its fault
run on the routed databases (``make check-floorplan-final-fault``) failed
on an M2 segment put into the keep-out and on a scan enable fed from
``res_ready`` through 40 buffers, and passed one fed from ``scan_en``
through 40 buffers. Measured on the final databases:

.. code-block:: text

   jpb_lane: outline 108.432 x 90.720 um, utilization 52.8% from the netlist's
             cells, 56.3% as placed, 3401 um2 of fill and decap left out; PASS
   jpb:      outline 311.232 x 211.680 um, utilization 66.7% and 68.2% as placed;
             channels 9.94 um between the lanes at y 0.0 and 121.0;
             keep-out (249.0 169.3) (311.2 211.7): 0 instances, 0 shapes below M5;
             3,174 scan flops on 8 top chains; PASS

12. One make from a clean checkout
==================================

``make signoff`` was run once on a fresh clone of commit fcf32d3, with an
empty build folder and 8 threads. It built both levels from their RTL to
GDS and the hand-off views, ran the sign-off command on each level and then
the project's own scripts, in 3 h 05 min:

.. table:: Times of the clean make run

   ================================  =========
   part                              minutes
   ================================  =========
   lane, synthesis to views          38
   top, synthesis to views           94
   sign-off and the own scripts      53
   ================================  =========

Every database of both levels came out byte for byte equal to those of
lane-route-5 and top-route-6 (the GDS files differ only in their time
stamps), and so did every figure that sign-off records. The lane ended in
SIGNOFF PASS with 26 checks passed; the top ended open with 27 checks
passed and only slack open, its one pending row (the two hold misses of
top-route-6). Scan shift passed at both levels, four-state passed on the
RTL and on the top's netlist, the floorplan check and its fault run
passed, and flat timing failed with the figures of section 11, so the
target ended with ``signoff: failed: flat-timing``.

13. top-route-7
===============

The seventh pass changes only the top's detailed-route stage: the same
session that routes the top then extracts it, times both corners and puts
a delay cell (HB1xp67 to HB4xp67, RVT) in front of every endpoint under
15 ps of hold, or under 35 ps on a path from an input port, for flat
timing's earlier mean arrival. Each cell is sized up until its endpoint
reaches the target or the next size would take setup below 10 ps. Only
the new cells are legalised, and the router, which still holds the
design, routes the touched nets again. A first form of the step ran in a
new session on the routed database, as an ECO would: on the lane, whose
database is clean, the router's first pass stood at 188,630 violations at
30%, because it routed every net again, and that form was dropped. In the
same session the lane's trial with 21 cells started its second route at
58 violations.

The pass started from top-route-6's global-route database, which the
clean make run of section 12 had just rebuilt byte for byte. The stage ran
in a separate build folder, and its database was put in place of the
clean run's before ``make handoff`` took the top on to its views.

.. code-block:: text

   route: 0 violations after detailed route
   route: 134 endpoints under their hold target
   route: hold route_hold10361 HB4xp67_ASAP7_75t_R at u_reg_core.config_loaded/SI
          (hold -21.5 to 19.4, setup 1137.1 to 1041.8)
   route: hold route_hold10365 HB4xp67_ASAP7_75t_R at u_ingress.in_flight[10]/SI
          (hold -1.0 to 31.6, setup 708.7 to 605.9)
   route: 134 hold cells inserted
   route: 0 violations after the hold cells

Of the 134 cells, 123 are HB1, 6 HB2, 3 HB3 and 2 HB4. Five endpoints were
below zero, and 17 were above 15 ps and got a cell only for the input-port
target (the register port's flops in ``u_reg_cfg``, chain heads in
``u_ingress`` and ``u_ingress.port_valid``). The second route took four
passes (1,550, 136, 91 and 0 violations) and 42 minutes at 8 threads,
after 58 minutes for the first. The new cells moved 3.5 um at most.

.. table:: Stage figures of top-route-7 against top-route-6 (flow's own timing)

   ================================  ======================  ======================
   stage                             top-route-6 (ps)        top-route-7 (ps)
   ================================  ======================  ======================
   detailed route, setup and hold    -4.4 and -21.5          -4.4 and -21.5
   after the hold cells              not run                 -3.7 and +13.0
   final                             +21.5 and -14.1         +21.6 and +13.0
   cells and cell area               20,792, 44,571 um2      20,926, 44,579 um2
   ================================  ======================  ======================

The ECO then made 6 hold swaps and 2 slew swaps and left 2 endpoints under
its 15 ps target (``g_result[1].u_stage.out_build[7]/D`` at 13.0 ps).

The first sign-off of top-route-7 (``signoff run signoff/jpb.toml --record
-j 8``) passed slack at every mode and corner and failed only because the
slack row of top-route-6 in the pending list had nothing left to cover, and
on levels: the rebuilt lane GDS (new time stamps, same layout) had been
judged by no lane run. With the row removed and the lane's sign-off run
again on that GDS (SIGNOFF PASS, 26 checks), the top's second run ended
in SIGNOFF PASS with 28 checks passed, and it is the one recorded in
runs/signoff.csv:

.. code-block:: text

   setup/func/SS +21.6 ps, hold/func/FF +13.0 ps (TT +18.8, SS +28.3); shift alike

The project's own scripts on top-route-7: scan shift of the top passed
(32 chains, 12,710 scan flops, all shifted intact), four-state passed,
the floorplan check and its fault run passed (utilization 66.7% from the
netlist's cells, 68.2% as placed, channels 9.94 um, keep-out empty), and
flat timing with lane-route-5 passed in shift and failed in func:

.. table:: Flat timing of top-route-7 with lane-route-5

   ==========  ==========  =========  ===========================
   run         setup (ps)  hold (ps)  lane internal hold (ps)
   ==========  ==========  =========  ===========================
   func, SS    -3.7        +17.2      25.5 to 27.6
   func, FF    +243.4      -0.5       5.5 to 7.3
   shift, SS   +756.6      +40.4      40.4
   shift, FF   +997.8      +8.9       11.0
   ==========  ==========  =========  ===========================

The hold misses are now three probe data inputs into
``u_ingress.port_data`` (``s_probe_tdata[33]`` at -0.5 ps, ``[40]`` at
-0.4 ps, ``[43]`` at 0.0 ps), which needed no cell at the top's own 35 ps
target for input paths, so flat timing reads those paths more than 35 ps
lower than the top does. The setup miss into ``u_lane1`` is that of
top-route-6. Both stay in the pending list.

14. GDS without dates
=====================

KLayout writes the time of writing into the GDS header (BGNLIB) and into
every structure (BGNSTR), and the kit's merge script that ``gds.sh`` ran
wrote with the default options. A GDS rebuilt from the same DEF therefore
differed from the last one in those dates alone, and the top's levels check
then asked for the lane's sign-off to be run again on it (section 13).

The merge is now run by ``flow/pnr/gds.py``, which calls the kit's
``merge_gds`` with a layout class whose ``write`` sets KLayout's
``gds2_write_timestamps`` off. Every date field is then written as zero,
and the steps of the merge (DEF read, cell layouts, empty-cell and orphan
checks) are those of the kit. The GDS rule now also depends on
``gds.py``.

The DEF, database and LEF of lane-route-5 and top-route-7 were copied from
their build tree into new folders, and each level was streamed into two of
them, the lane with the old writer (commit 2d9c622) and with the new one,
the top with the new one:

.. code-block:: text

   cd /var/cache/jpb-h-ci-build
   B=/var/cache/jpb-h-ci-build/gds-$run    # run: old-a, old-b, new-a, new-b
   make BUILD=$B -o $B/jpb_lane/final.odb $B/jpb_lane/final.gds
   B=/var/cache/jpb-h-ci-build/gds-$run    # run: new-a, new-b
   make BUILD=$B -o $B/jpb_lane/final.odb -o $B/jpb/final.odb -o $B/jpb_lane/final.gds $B/jpb/final.gds

   cmp gds-old-a/jpb_lane/final.gds gds-old-b/jpb_lane/final.gds
   cmp gds-new-a/jpb_lane/final.gds gds-new-b/jpb_lane/final.gds
   cmp gds-new-a/jpb/final.gds gds-new-b/jpb/final.gds

.. code-block:: text

   gds-old-a/jpb_lane/final.gds gds-old-b/jpb_lane/final.gds differ: byte 22, line 1
   (new writer: no output from cmp, exit status 0, for both levels)

.. table:: Two builds of each level's GDS from the same database

   ============  ===========  ================================  ============================
   level         bytes        old writer                        new writer
   ============  ===========  ================================  ============================
   ``jpb_lane``  19,770,724   294 bytes differ (dates)          identical
   ``jpb``       56,841,906   not compared                      identical
   ============  ===========  ================================  ============================

The new files were checked against the old ones in two ways. Read record
by record, with the data of BGNLIB and BGNSTR set aside, the lane's GDS
(2,122,046 records) and the top's (6,011,801) equal the files of
lane-route-5 and top-route-7 in ``/var/cache/jpb-r7/build``. Read in KLayout,
both give the same summary as before:

.. table:: KLayout summary of the new GDS, equal to the old

   ============  =====  ======  =======  ============================
   level         cells  layers  shapes   bounding box (um)
   ============  =====  ======  =======  ============================
   ``jpb_lane``  149    34      153,857  0,0 to 108.432,90.720
   ``jpb``       236    46      416,335  0,0 to 311.232,211.680
   ============  =====  ======  =======  ============================

A first trial of the top was streamed without the lane's LEF in its
folder. The DEF reader then only warns (``Macro not found in LEF file:
jpb_lane - creating dummy macro``), and the top's bounding box reached
down to -90.72 um, one lane height below the die. In the flow the LEF is
always built before the top's stages, so the step was left as it is.

Of the other hand-off files, only the SPEF carries a date (``*DATE
"07:58:26 Thursday December 24, 2026"`` in lane-route-5's). The DEF, LEF,
Liberty views and netlists carry none. OpenROAD's ``write_spef`` has no
option to leave the date out, and it is written inside the final stage
(``finish.tcl``), whose stamp would change with any edit, so the SPEF was
left as it is. Its date changes only when the final stage runs again, which
rewrites the database and the other views too.

The first build after this change writes both GDS files again, with zero
dates, so the sign-off of both levels must be run once more on them. That
run has not been made, and neither sign-off command was run on the new
files here.

15. Lane views against flat timing
==================================

Flat timing of top-route-7 with lane-route-5 missed setup by 3.7 ps on
``u_reg_core.ctl_enable[1]`` to ``u_lane1/ctl_enable_q``, which the top's
own timing passed at +21.6 ps through the lane's slow view. The view,
written by ``write_timing_model``, gave the pin a scalar setup constraint,
and the same figure came back with the lane's derates set to 1, so the
model leaves the derates out:

.. code-block:: text

   pin("ctl_enable")  setup_rising  rise_constraint(scalar) values("-47.35631")

Timed flat, the path has 180 ps from the lane pin to the flop's D pin
(late, 1.05) and 221 ps of lane clock tree from the lane's clock pin to
the flop (early, 0.95), with 43 ps of data and 32 ps of clock transition
at the pins, where the model takes both at 0 ps:

.. code-block:: text

      43.0    7.4 1391.1 ^ u_lane1/hold1868/A (HB4xp67_ASAP7_75t_R)
      60.3  106.8 1497.8 ^ u_lane1/hold1868/Y (HB4xp67_ASAP7_75t_R)
      16.0    0.0 1567.6 ^ u_lane1/ctl_enable_q/D (SDFHx1_ASAP7_75t_L)
      32.1    4.5 1398.2 ^ u_lane1/delaybuf_5_core_clk/A (BUFx12_ASAP7_75t_L)
      25.9    2.6 1619.3 ^ u_lane1/ctl_enable_q/CLK (SDFHx1_ASAP7_75t_L)

The same arc timed in the lane's own database with the derates on and
ideal edges reads -28.0 ps (19.4 ps above the model), and at the flat
transitions about -21.5 ps, together the 25 ps by which the top was
optimistic. The lane's hold constraints were optimistic by as much, and
its clock-to-output arcs less, since the top derates them as its own
cells.

The views are now rebuilt from the lane's database (section 9.3 of the
specification): ``view_tables.tcl`` times every boundary check over five
data and four clock transitions with the derates, and every
clock-to-output arc over four clock transitions and seven loads without
them, one corner a session, and ``view_tables.py`` puts the tables into
the model's view with 3 ps of margin. The three corners take about 11
minutes side by side at 4 threads each.

Each lane port group was then timed through the views and flat on the
top-route-7 databases (``make flat-timing``, which now writes this
comparison and fails where a view reads above flat). Paths from or to a
top port are left out, since their budgets count from a reference
register that differs between the two. Through the scan pins every path
meets a top port, so there the reference's arrival is taken out of both
slacks. The following table gives view minus flat in ps, setup at SS and
hold at FF, in func; shift reads the same to 0.1 ps in every group that
it times.

.. table:: View minus flat slack by lane port group, top-route-7 (func)

   ==============  ===============  ===============  ===============  ===============
   group           setup, model     setup, tables    hold, model      hold, tables
   ==============  ===============  ===============  ===============  ===============
   core_rst_n in   +27.6            -1.9             +14.7            -2.2
   ctl in          +25.3            -2.0             +14.5            -1.7
   dsp in          +15.3            -3.1             +14.4            -1.7
   dsp out         +18.4            -2.7             -1.9             -2.5
   res in          +35.8            -4.4             +9.3             -2.4
   res out         +15.8            -1.5             +2.9             -2.2
   scan in         +24.8            -2.0             +9.4             -2.2
   scan out        +17.5            -3.1             -0.4             -2.2
   stl in          +31.6            -2.8             +20.0            -0.7
   stl out         +10.1            -3.1             +3.3             -2.6
   sts out         +14.4            -3.2             +2.0             -2.6
   ==============  ===============  ===============  ===============  ===============

Without the margin the tables lie between 1.4 ps below and 2.3 ps above
flat. With them the ``ctl`` path reads -5.7 ps through the view against
-3.7 ps flat, so the top's own repair now sees it.

Two more faults of the flat script came out on the way. OpenSTA passes no
clock edge through an ICG whose test enable is held at 1, so in shift the
flat run had left every gated register untimed. It now reads copies of the
kit's sequential libraries without the condition on the ICG clock arc, and
shift at FF reads -0.5 ps on the probe data inputs, as func does, where it
read +8.9 ps before. The hold target of top input paths was 35 ps. The
route stage now derives it at FF (section 9.4 of the specification):

.. code-block:: text

   route: core_clk at FF: top mean 303.7 ps over 3088 registers, reference 308.9 ps,
          flat mean 273.0 ps over 12624 registers
   route: hold target 15.0 ps, 50.8 ps from input ports

On the top-route-7 database the top's own session reads 29.9 ps on
``s_probe_tdata[33]``, which the old search, holding 2,000 paths under
35 ps, never reached: port paths are now searched on their own, and 78
endpoints from input ports lie under the new target there. Sign-off reads
the same path at +26.9 ps and flat timing at -0.5 ps, 27.4 ps apart, so
the derived 35.9 ps covers the difference with 8.5 ps to spare.
