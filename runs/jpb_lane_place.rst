==============================
Lane placement (``jpb_lane``)
==============================

The lane was taken from its first synthesis netlist (10,651 cells, 2,384
flops, six macros) through scan swap, floorplan, power grid, pins, global
placement, repair and detailed placement with ``make place-lane``. Timing is
at the slow corner (SS, 0.63 V, 100 C) with the committed functional SDC,
its 5% derates and 10% on the SRAMs, 40 ps setup uncertainty, and ideal
clocks with a 300 ps latency estimate. Nothing was routed, so every figure
below rests on placement parasitics and is an estimate.

1. Floorplan
============

The outline was fixed from the first synthesis at 52% utilization, counting
1,490.7 um2 of standard cells with the scan flops and 3,521.2 um2 of macros.
The die is 108.432 x 90.720 um (1.195:1) and the core sits inside it by
0.432 um at the sides and 0.54 um at the top and bottom, so that the outer
rails keep their vias.

The macros are placed by the floorplan script as listed below (lane-place-3).

.. table:: Macro placement

   ==================  ===============  ======  ============================
   instance            macro            orient  lower left to upper right (um)
   ==================  ===============  ======  ============================
   node bank 0 (NW)    fakeram_256x64   R180    (44.550, 48.168) (61.270, 90.168)
   node bank 1 (NE)    fakeram_256x64   MX      (91.260, 48.168) (107.980, 90.168)
   node bank 2 (SW)    fakeram_256x64   MY      (44.550, 6.144) (61.270, 48.144)
   node bank 3 (SE)    fakeram_256x64   R0      (91.260, 6.144) (107.980, 48.144)
   directory           fakeram7_256x32  MY      (0.432, 48.144) (8.792, 90.144)
   probe queue         fakeram7_128x64  MY      (0.432, 26.544) (17.152, 48.144)
   ==================  ===============  ======  ============================

The walker column between the bank pairs is 29.99 um wide, and every
``addr_in`` group lies within 4 um of the cluster's horizontal middle. Under
the cluster only 6 um of rows remain, because the cluster is 84 um tall in
a 90 um core.

The signal pins are on M5 along the south edge, clear of the M5 straps, in
the order of the data.

.. table:: Pin groups on the south edge

   ===================================  =====  ================
   group                                pins   x (um)
   ===================================  =====  ================
   ``dsp_*``                            78     2.02 to 23.04
   ``ctl_*``, ``sts_*``                 34     23.33 to 32.35
   ``core_rst_n``, ``scan_*``           14     32.59 to 36.14
   ``stl_*``                            195    36.43 to 91.39
   ``res_*``                            55     91.68 to 106.42
   ``core_clk``                         1      54.20 (middle)
   ===================================  =====  ================

The grid has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch), and M6
straps (0.288 um, 5.4 um pitch) that are the supply pins. The SRAMs get
their own M5 straps at 2.7 um pitch over their M4 bars. Taps
(TAPCELL_ASAP7_75t_R) stand every 25 um and at every row end, 1,605 in all.
``check_power_grid`` found both nets connected.

2. Runs
=======

lane-place-1 stopped in the global placement checks::

   check: unconstrained endpoints: u_steal.stl_don_work[84]/SI
   Error: global_place.tcl, 25 check: 2359 timing setup faults

The scan inputs are open until the chains are stitched, and the check lets
exactly those through. It looked the instances up by the names that the
timer prints, which lack the escapes of bus-bit names in the database, so
2,359 of the 2,384 open inputs counted as faults. The look-up now tries the
escaped name as well.

lane-place-2 met timing, but ``buffer_ports`` had taken the delay cell
HB3xp67 for the input buffers, which added 114 ps and 171 ps of slew on
``stl_in_work`` (input122/Y). The flow now names BUFx2_ASAP7_75t_R for the
port buffers (``PORT_BUFFER``).

.. table:: Port buffers, before and after

   ============  =====================  ===========  ============  ========
   run           port buffer            WNS (ps)     hold (ps)     area
   ============  =====================  ===========  ============  ========
   lane-place-2  HB3xp67 (tool choice)  +138.6       +43.7         5,091
   lane-place-3  BUFx2_ASAP7_75t_R      +181.6       +18.1         5,084
   ============  =====================  ===========  ============  ========

3. Timing
=========

In lane-place-3 the worst setup slack is +181.6 ps with no negative slack,
on the output port path of ``sts_node_reads[2]``. The chain-walk loop has
+266.1 ps::

   239.8  539.8 ^ u_banks.g_bank[3].u_bank.u_macro/rd_out[60]
   ...    11 cells (AOI22, NAND2, AND3, AO21, NAND4, OA21, AOI21, NOR3,
          NAND2, NAND4, BUFx2)
     0.6 1188.9 v u_banks.g_bank[1].u_bank.u_macro/addr_in[0]
               266.1   slack (MET)

It starts at a next-pointer bit of the south-east bank and ends at the
address of the north-east bank. The 239.8 ps clock-to-output is the macro's
218 ps with its 10% derate.

4. Congestion
=============

Global routing on M2 to M6 (0.25 adjustment), run once after detailed
placement, ended without overflow.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        161802    36546     22.59%    0
   M3        215721    68471     31.74%    0
   M4        166875    20253     12.14%    0
   M5        194740    12100      6.21%    0
   M6        158949    14336      9.02%    0
   Total     898087   151706     16.89%    0

The picture is ``jpb_lane_place.png``, drawn by the flow after detailed
placement.

5. Not checked
==============

The lane was not routed, and no clock tree was built, so hold is not
meaningful here. The scan chains are not stitched, and 2,384 scan inputs
stay open. IR drop was not analysed. The abstract LEF and the Liberty views
written from this database for the top are estimates (placed, not routed).
