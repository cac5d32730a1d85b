=======================
Top placement (``jpb``)
=======================

The top was placed with ``make place-top`` around four copies of the placed
lane, read as a macro through its abstract LEF and a Liberty model written
from the lane's placed database (lane-place-3). Every figure below rests on
those views and on placement parasitics, so it is an estimate. top-place-2
used the top's first synthesis (12,059 cells, 3,152 flops), top-place-3 a
second (12,151 cells), and top-place-4 to top-place-7 the current one
(12,083 cells, 3,174 flops). Timing is at the slow corner with ideal clocks
and a 300 ps latency estimate.

1. Floorplan
============

The regions were recomputed from the lane's outline of 108.432 x 90.720 um.
The east band is the narrowest that keeps the keep-out (a fifth of the die
in each direction) 2 um clear of the north-east lane.

.. table:: Regions of the top (top-place-7)

   ==============  ===================  ==================  ======================================
   region          x (um)               y (um)              holds
   ==============  ===================  ==================  ======================================
   west band       0 to 19.872          0 to 211.68         probe pins, ingress, dispatcher
   SW lane         19.872 to 128.304    0 to 90.72          ``u_lane2`` (MX)
   NW lane         19.872 to 128.304    120.96 to 211.68    ``u_lane0`` (R0)
   SE lane         138.240 to 246.672   0 to 90.72          ``u_lane3`` (MX)
   NE lane         138.240 to 246.672   120.96 to 211.68    ``u_lane1`` (R0)
   spine           19.872 to 246.672    90.72 to 120.96     pipelines, steal arbiter and crossbar
   east band       246.672 to 311.232   0 to 169.344        reorder buffer, retire, register block
   keep-out        248.986 to 311.232   169.344 to 211.68   nothing below M5
   ==============  ===================  ==================  ======================================

The die is 311.232 x 211.680 um and the channel between the lane columns is
9.94 um. The keep-out has a hard placement blockage, routing obstructions on
M1 to M4 and no rows, so no rail or tap lands in it.

The eight reorder-buffer macros stand in two columns of four below the
keep-out, facing each other across a 30 um channel that holds the write
crossbar and retire logic: the west column (MY) at x 248.832 and the east
column (R0) at x 287.172, from y 32.928 to 167.328.

The registers of the probe ingress and the dispatcher (``u_ingress.*``,
``u_dispatch.*``) and the logic that feeds them are fenced into the west
band (section 2).

The pins are placed as listed below.

.. table:: Top pins

   =============================================  =====  =====  ==================
   ports                                          edge   layer  position (um)
   =============================================  =====  =====  ==================
   ``s_probe_*``                                  west   M4     y 70.76 to 140.94
   ``m_result_*``                                 east   M4     y 32.94 to 167.29
   ``core_clk``, ``core_rst_n``                   south  M5     x 133.27
   ``cfg_clk``, ``cfg_rst_n``, ``reg_*``          south  M5     x 248.70 to 309.23
   ``scan_en``, ``scan_in``, ``scan_out``         south  M5     x 1.02 to 18.83
   =============================================  =====  =====  ==================

The grid has M1 and M2 rails and M5 and M6 straps where the top has rows,
M7 straps (0.544 um, 10.8 um pitch) over everything that land on the lanes'
M6 pins, and an M8/M9 mesh of 1.6 um straps at 20 um pitch whose M9 straps
are the supply pins. The M6 to M7 and M8 to M9 connections use cut pitches of
0.078 and 0.114 um. ``check_power_grid`` found both nets connected.

2. Runs
=======

top-place-1 stopped in the global placement checks::

   check: input ports missing set_input_delay: cfg_rst_n
   check: input ports missing set_input_delay: core_rst_n
   check: unconstrained endpoints: u_core_reset_sync.stage1/D

The SDC bounds both raw resets with ``set_max_delay -from`` their ports but
gives them no input delay, so the timer leaves the four synchroniser first
stages unconstrained and the bound is never applied. This is a fault of the
committed constraints. top-place-2 to top-place-7 were run on a copy of the
SDC with an input delay of 0 on each reset port, on its own clock. The same run listed
the scan outputs 0 to 23 as unconstrained, because the lanes tie them low
until their chains are stitched; the check now lets scan ports through
until the first chain exists.

With the current netlist, top-place-4 met timing by only 0.6 ps::

   u_ingress.port_valid/CLK   x 31.3, y 97.2 (west band)
   _16194_ (NAND2xp5)         x 270.5, y 62.1 (east band)
   place1754 (BUFx10)         x 131.4, y 90.5
   u_ingress.ready_q/D        x 50.9, y 95.0
                              0.6   slack (MET)

The ready decision of the probe port (``ready_q`` in ``jpb_ingress``) adds
the port's own accept to the probes-in-flight count in the same cycle
(``in_flight_next``). The placer drew the count and its adder to the east
band, where the register block and the egress also use them, so the path
went about 240 um east and back. The floorplan now keeps the named
registers of the ingress and the dispatcher, with their fan-in, in an
exclusive region over the west band. Two runs failed in detailed placement
on the way: top-place-5 (an inclusive region, which the detailed placer
treats as exclusive, 102 cells) and top-place-6 (repair buffers outside the
group, 73 cells). top-place-7 lets repair cells inside the region join its
group and allows the detailed placer to move a buffer up to 200 rows, since
repair strings buffers straight across the lanes.

.. table:: West-band region, before and after

   ===========  ======================  ==============  ========  ===========
   run          region                  WNS after       WNS       worst cut
                                        repair (ps)     (ps)      of spine
   ===========  ======================  ==============  ========  ===========
   top-place-4  none                    +0.6            +0.6      36.3%
   top-place-7  ingress and dispatcher  +113.9          +111.3    37.8%
   ===========  ======================  ==============  ========  ===========

3. Timing
=========

In top-place-7 the worst setup slack is +111.3 ps with no negative slack.
The worst path runs from ``u_lane0`` (the lane's ``sts_offer_entry``
output in the lane model) through 22 cells to
``u_steal_arbiter.victim_priority[1]``. It is the victim ranking and the
allocation loop of the steal arbiter, in which four thief slots are served
one after another and each compares the 11-bit ranks of the free victims.
top-place-2 and top-place-3 had their worst paths there too, at +100.1 and
+96.9 ps.

4. Spine congestion
===================

Global routing on M2 to M7 in top-place-7 ended without overflow (10.8%
of the resources used). The spine report counts, at cuts 10 um apart, the nets whose guides
cross on the horizontal layers. The steal crossbar sits about x 162, east
of the centre of the lanes (x 133), where the placer drew it.

.. code-block:: text

     x (um)  M2 nets/tracks  M4 nets/tracks  M6 nets/tracks   total  tracks   usage
     124.9    288/783         312/630         113/472           713    1885   37.8%
     164.9    315/783         278/630          86/472           679    1885   36.0%
     174.9    321/783         284/630          72/472           677    1885   35.9%

The design review expected some 780 east-west nets at the centre of the
spine; 713 cross the busiest cut. The track counts are before rails and
straps, which take one M2 track in seven and about 14% of M6.

The picture is ``jpb_place.png``, drawn by the flow after detailed
placement.

5. Not checked
==============

Nothing was routed and no clock tree was built, so hold (-19.3 ps with
ideal clocks) is not meaningful. The top's chains 24 to 31 are not
stitched. IR drop was not analysed, and the bump array is not defined. The
figures depend on the lane's placed views and on the SDC copy described in
section 2, and must be taken again on the committed constraints.

top-place-8 repeated top-place-7 from the committed functional SDC, in
which the reset pins now have a zero input delay, so the flow's own setup
check no longer stops at global placement.  The figures are unchanged:
worst setup slack +111.26 ps, no negative slack, worst hold slack with ideal
clocks -19.34 ps, design area 43,666 um2, and 713 nets at the busiest spine
cut.
