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
