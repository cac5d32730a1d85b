=================================
Riobamba-JPB integration notes
=================================

1. Block
========

Riobamba-JPB (``jpb``) is delivered as one hard block for a join engine.  Its
outline is planned at 340 x 230 um (est.), with the probe stream on the west
edge, the result stream on the east edge, and the register port, scan,
clocks and resets on the south edge.  The ports, registers and protocols are
given in Riobamba-JPB interface, and the design in Riobamba-JPB
specification.

2. Clocks and resets
====================

The chip must provide the clocks listed in the following table.

.. table:: Clocks to provide

   ========  =========  ==========  =========================================
   clock     func       scan shift  entry point
   ========  =========  ==========  =========================================
   core_clk  800 MHz    100 MHz     south edge, x about 145 um
   cfg_clk   100 MHz    100 MHz     south edge of the east band
   ========  =========  ==========  =========================================

The two clocks are asynchronous to each other, and the block synchronises
each crossing.  Both clocks must run for the whole of each reset.

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low and
synchronised inside the block.  Each must stay low for at least 40 ns, as
derived in Riobamba-JPB specification, section 2.2.  At power-up both are
asserted together and can be released in either order.  Each can also be
asserted alone, with the effect given in Riobamba-JPB interface, section 5.

A reset pin takes effect at the ports only after the synchroniser, so a
transfer made in the two cycles after the pin falls is discarded (Riobamba-JPB
interface, section 5).  The chip's logic must not count such a transfer as
done.  After ``core_rst_n`` rises, ``s_probe_tready`` stays 0 for the
128-cycle clear of the reorder buffer and the register copy.

3. Port timing
==============

The port budgets are given in Riobamba-JPB specification, section 9.1.  The
stream inputs have 560 ps and the stream outputs 690 ps of the 1.25 ns
period, and the register port 5 ns each way.  The budgets count from the mean
clock arrival at the block's port registers, not from its clock pins, so the
chip's registers at the other end of each port must be clocked at that
arrival, within the skew of the chip's own tree.  The block's timing
assumes a BUFx4_ASAP7_75t_R driving each input, clocks included, and a load
of 4 fF on each output.  A larger load or a weaker driver needs a repeater
next to the pin.

4. Programming sequence
=======================

The host brings the block into use by the steps in the following table.

.. table:: Programming sequence

   ====  ==================================================================
   step  action
   ====  ==================================================================
   1     Release both resets and wait until ``s_probe_tready`` is 1.
   2     Write LANE_ENABLE and the two steal thresholds if their reset values
         do not suit.  A write is in effect for all probes accepted after
         its ``reg_ack``.
   3     Send the table: a directory beat for each of the 256 buckets,
         with length 0 for an empty bucket, and a node beat for each node.
   4     Send the probes and take the results, which leave in probe order.
   5     To reload, send the next table in the same way.  Its first beat
         waits until all earlier results have left the block.
   ====  ==================================================================

A bucket that is not written keeps its old word, which may point at nodes of
the previous table.  All 256 directory words are therefore written with
each table.  During a reload the result stream must keep taking results, because
the first load beat waits for them.  If ``m_result_tready`` stays 0, the
probe stream stops.

5. Hand-off views
=================

``make`` builds the hand-off views under ``build/handoff/``.  They are listed
in the following table.  None of them has been built yet.

.. table:: Hand-off views

   ============================  =============================================  ======================
   view                          content                                        status
   ============================  =============================================  ======================
   GDS                           layout of ``jpb`` with its four lanes          not yet available
   LEF                           abstract of ``jpb``                            not yet available
   Liberty                       timing of ``jpb`` at the slow, typical and     not yet available
                                 fast corners
   netlist                       final Verilog netlist of each level            not yet available
   SPEF                          parasitics of each level                       not yet available
   SDC                           constraints of each level, by mode             not yet available
   partition abstracts           LEF and Liberty of ``jpb_lane``                not yet available
   cell list and cell records    approved list and the banned and SLVT counts   not yet available
                                 of each level
   ============================  =============================================  ======================

Timing through the memories rests on typical-only macro views with a 10%
derate, so the Liberty figures of paths through them are estimates.

6. Keep-out
===========

The block's north-east corner, 68 x 46 um (est.) at x 272 to 340 um and y
184 to 230 um in the block's frame, is left for the engine's process monitor
and fuse bank.  The block places no cells or macros there and has no wiring,
rails or straps on M1 to M4 there.  Its signal wiring on M5 to M7 and its M8
and M9 mesh can cross the corner.  The corner touches the block's north and
east edges, so the monitor and the fuse bank can be connected from outside
the block.  The LEF is planned to show no obstruction on M1 to M4 in the
corner.

7. Power
========

The block has one supply, VDD and VSS, with its pins on an M9 mesh over the
whole outline.  The static drop inside the block is budgeted at 2.0% of the
supply for the top level and 1.0% inside the lanes.  The drop of the chip's
own grid up to the M9 pins is not included.

The budget assumes the following bumps.  VDD and VSS bumps are each on a
50 um square grid, with the two grids offset by 25 um in x and y, and a
16 um pad on each bump.  A coarser bump pitch needs a new IR analysis of the
block.

8. Scan
=======

The block has 32 scan chains, assigned to the lanes and the top as given in
Riobamba-JPB interface, section 1.  In shift, ``scan_en`` is 1 and both clock
ports carry the 100 MHz tester clock.  Each chain holds at most about 600
flops (est.), so one load takes about 600 shift cycles.  Capture mode is not
timed in sign-off, so at-speed capture is not covered by the block's timing.
