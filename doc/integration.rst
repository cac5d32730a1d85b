=================================
Riobamba-JPB integration notes
=================================

1. Block
========

Riobamba-JPB (``jpb``) is delivered as one hard block for a join engine,
with four hardened lanes (``jpb_lane``) inside it.  Its outline and that of
the lane, their cell counts and their sign-off verdicts are given in section
9, from the build that the figures of these notes come from.  The probe
stream enters on the west edge and the result stream leaves on the east
edge; the register port, scan, clocks and resets are on the south edge.  The ports, registers and protocols are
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

The block's clock trees are built and routed inside it.  Section 9 gives
the clock arrival at the registers of each level, counted from the clock
port's edge, early and late, at SS, FF and TT, and at the clock pin of each
lane instance, with the lane's own mean arrival added for its registers.
The chip's tree needs only to reach the two clock ports; the mean arrival
at the block's registers is the point that the port budgets (section 3)
count from.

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
next to the pin.  Section 9 gives the worst setup and hold slack of the
paths from the input ports and to the output ports of each level, in both
modes and at each corner, as the hand-off SDC times them.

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

``make handoff``, which ``make`` runs, writes the views of each level into
``build/handoff/<level>/``, where ``<level>`` is ``jpb`` or ``jpb_lane``.
The files of one level are listed in the following table, with the make
step that writes each of them.  The cell record and the approved-cell
script are placed in ``build/handoff/`` itself.

.. table:: Hand-off files of one level

   ===============================  ===============================================  ===========================
   file                             content                                          written by
   ===============================  ===============================================  ===========================
   ``<level>.gds``                  layout, with the kit's cells merged in           GDS step (``route-lane``,
                                                                                     ``route-top``)
   ``<level>.lef``                  abstract of the outline, pins and obstructions   views step, slow session
   ``<level>_slow.lib``             timing model at SS                               views step
   ``<level>_typ.lib``              timing model at TT                               views step
   ``<level>_fast.lib``             timing model at FF                               views step
   ``<level>.v``                    final netlist, with fill, decap and tap cells    final stage
   ``<level>.spef``                 parasitics of the routed layout, for SS, FF and  final stage, after fill
                                    TT
   ``<level>.def``                  placed and routed layout                         final stage
   ``<level>.<mode>.<corner>.sdc``  constraints of one mode (``func``, ``shift``)    ``make handoff-sdc``, from
                                    at one corner (``SS``, ``FF``, ``TT``)           the final database
   ``<level>.scan.json``            scan chains for test insertion (section 8.1)     ``make scan-description``,
                                                                                     from the final netlist
   ===============================  ===============================================  ===========================

Timing through the memories rests on typical-only macro views with a 10%
derate, so the Liberty figures of paths through them are estimates.

The reorder buffer reads an entry in the cycle in which it may be written,
and needs ``fakeregfile_128x64`` to return the old or the new word then.  A
macro or gate-level model that returns unknown or mixed bits on that
collision makes the block send wrong results.

5.1 Parasitics
--------------

The kit's extraction rules hold a single corner, so the final stage
extracts each level once.  Sign-off extracts the layout again for SS, FF
and TT into ``build/signoff/<level>/parasitics/``, and in the clean run of
top-route-12 each of those three files equals ``<level>.spef`` apart from
its date line at both levels (compared with ``diff`` after dropping the
``*DATE`` line).  The hand-off therefore carries ``<level>.spef`` alone, for
all three corners.  Sign-off's files are not copied, because ``make
handoff`` runs ahead of sign-off.

5.2 Constraints
---------------

The SDC of each level and mode in ``constraints/`` counts every port budget
from the mean clock arrival at the block's registers (section 3).  It asks
the sign-off command's function for the register nearest that mean while it
is read, so it can be read only where that command is installed.  The
hand-off SDC is the same file resolved against the final database at one
corner.  ``flow/handoff/handoff_sdc.tcl`` reads the committed SDC as
sign-off does and writes it out again in plain SDC, with these changes:

- Loops and variables are unrolled, and no file is sourced.
- The register that the function picked is named by ``-reference_pin``.
- Every comment is kept, and each path exception also carries the comment
  above it as its ``-comment``.
- ``set_propagated_clock [all_clocks]`` is added for the routed tree.

The register is kept as a reference pin rather than written out as a
figure, because the timer then takes the late clock arrival at that pin
for the ``-max`` delays and the early one for the ``-min`` delays, as in
sign-off, and no pair of figures has to be copied for each clock.  Each
file gives both figures in a comment for a tool without
``-reference_pin``.  Sign-off times each corner in a session of its own,
and the register nearest the mean differs by corner, so each corner has its
own file.  The register picked at each corner is given in section 9.

Three settings of sign-off's session are not constraints and must be made
in the integrator's session.  Recovery and removal checks and gated
clock checks are both enabled.  In shift, ``scan_en`` holds the test enable
of every ICG at 1, and OpenSTA passes no clock edge through an ICG whose
clock arc carries the kit's ``when`` condition.  The sequential libraries
are therefore read from copies in which that condition is dropped from the
clock arc of each ICG, as sign-off and the project's own timing do.
Without them the registers behind clock gates are untimed in shift.  Read
with the kit's own files, the lane's shift SDC at SS gives 8,829.7 ps of
setup and 40.4 ps of hold on lane-route-5, against 2,198.3 and 26.1 ps in
sign-off.

OpenSTA can neither replace nor remove an input delay that has a reference
pin.  A port delay must therefore be changed in the file, not set again
after the file is read.

5.3 Check of the hand-off SDC
-----------------------------

``make check-handoff-sdc`` reads each hand-off SDC in a fresh OpenSTA
session on ``<level>.v`` and ``<level>.spef``, with the kit's Liberty at
that corner and, at the top, the lane's Liberty view of the same corner.
The check fails when a session does not finish, when a warning is given
(the only ones admitted come from the fill, decap and tap cells of the
netlist, which have no Liberty view and are read as black boxes), or when
the worst setup or hold differs from sign-off's at the same mode and corner
by more than 1 ps.  ``make signoff`` runs it after sign-off, and its figures
on the build of section 9 are given there.  Each session also writes the
clock arrival and port slack lines that section 9 is made from.

``make check-handoff-sdc-fault`` runs the check on two broken lane files in
``tests/cases/``, one with its input delay 2.5 ps late and one with a load
on a port that the lane does not have.  On lane-route-5 the check failed on
both, with setup off by 2.500 ps and with the port reported as not found.

6. Keep-out and layers
======================

The block's north-east corner is left for the engine's process monitor and
fuse bank; its place in the block's frame is given in section 9 (about a
fifth of each side, derived in Riobamba-JPB specification).  The block
places no cells or macros there and has no rows, rails or wiring on M1 to
M4 there: the floorplan puts a hard placement blockage and routing
obstructions on M1 to M4 over it.  Its signal wiring on M5 to M7 and its M8
and M9 mesh can cross the corner.  The corner touches the block's north and
east edges, so the monitor and the fuse bank can be connected from outside
the block.

The LEF writer covers each layer that a level uses with one obstruction over
the whole outline.  At the top, the views step cuts the keep-out out of the
obstructions on M1 to M4 and on the threshold and implant layers again
(``flow/pnr/abstract.tcl``), so the LEF shows those layers free in the
corner.  The lane's LEF keeps its whole-outline obstructions.

The top routes signals on M2 to M7 and the lane on M2 to M6 (section 9).
The top's signal pins are on M5 on the south edge and on M4 on the west and
east edges (``PIN_LAYER`` and ``PIN_LAYER_SIDE`` of its settings), and its
power pins are its M9 straps.

7. Power
========

The block has one supply, VDD and VSS, with its pins on an M9 mesh over the
whole outline.  The top's grid has rails on M1 and M2 along the rows and
straps on M5 and M6 over the bands, spine and channels, which the lanes and
the keep-out cut; M7 straps cross the whole outline, the keep-out included,
and land on the lanes' M6 pins; an M8 and M9 mesh carries the feed from the
bumps (``flow/pnr/pdn_top.tcl``, ``flow/pnr/pdn_lane.tcl``).  The static drop
inside the block is budgeted at 2.0% of the supply for the top level and
1.0% inside the lanes.  The drop of the chip's own grid up to the M9 pins is
not included.

Section 9 gives the power and the static drop of each level as sign-off
computed them, in func mode at TT over the workload of Riobamba-JPB
specification.  The lanes' share at the top comes from their Liberty views,
and the SRAM figures rest on typical-only macro views, so the totals are
estimates.  Power in shift mode was not computed: it is not part of
sign-off, and the scan shift simulation (section 8.3) records no activity.

The budget assumes the following bumps.  VDD and VSS bumps are each on a
50 um square grid, with the two grids offset by 25 um in x and y, and a
16 um pad on each bump.  A coarser bump pitch needs a new IR analysis of the
block.

8. Scan
=======

The block has 32 scan chains, assigned to the lanes and the top as given in
Riobamba-JPB interface, section 1.  In shift, ``scan_en`` is 1 and both clock
ports carry the 100 MHz tester clock.  The flow limits a chain to 600 flops.
The length of each chain is given in section 9; one load takes as many
shift cycles as the longest chain has flops.  Capture mode is not timed in sign-off, so at-speed capture is not
covered by the block's timing.

8.1 Chain description
---------------------

The chains of each level are described in a JSON file, which ``make
scan-description`` (and ``make``) writes to
``build/handoff/<level>/<level>.scan.json``.  The description is traced in
the level's final netlist from each ``scan_in`` bit through its scan flops
and repeaters to ``scan_out``, and its flops are checked against the DEF
written from the same database.  No file is written when the trace finds a
fault (a chain that is open, forks, mixes clocks or exceeds the length limit,
or a scan enable pin not driven from ``scan_en``), or when a scan flop of the
DEF is on no chain.  The keys of the file are given in the following table.

.. table:: Scan chain description

   ===========  ===============================================================
   key          content
   ===========  ===============================================================
   format       ``jpb-scan-chains 1``
   generator    script that wrote the file
   design       ``jpb_lane`` or ``jpb``
   netlist      file name of the netlist that was traced
   def          file name of the DEF that was checked
   scan_enable  scan enable port (``port``) and its value in shift (``shift``)
   scan_flops   scan flops on the chains, those of the lanes included
   chains       one record for each chain, in the order of the ``scan_in`` bits
   ===========  ===============================================================

Each chain record holds the keys in the following table.

.. table:: Chain record

   ===========  ===============================================================
   key          content
   ===========  ===============================================================
   chain        chain index, which is the bit of ``scan_in`` and ``scan_out``
   scan_in      scan input port bit (``scan_in[3]``)
   scan_out     scan output port bit
   clock        clock port of every flop on the chain
   edge         clock edge that shifts the chain (``rising``)
   length       number of flops on the chain
   first        flop whose SI is driven from ``scan_in``
   last         flop that drives ``scan_out``
   inverters    inverting repeaters on the chain outside the flops
   inverted     true when a bit arrives at ``scan_out`` complemented
   partitions   lanes that the chain runs through, each with its instance,
                module and the chain index inside the lane
   ===========  ===============================================================

Instance names are given as in the database, without escapes, with ``/``
between a lane instance and its flop (``u_lane0/dsp_data_q[15]``).  Note that
the DEF and the database escape a bracket that is part of an instance name
(``dsp_data_q\[15\]``), and the netlist writes such a name as an escaped
identifier.

8.2 Shift data
--------------

The scan flops (SDFH cells) have only an inverting output, QN, so every flop
on a chain inverts the bit that it passes on.  A bit applied to
``scan_in[i]`` is taken by the first flop on the next rising edge and
reaches ``scan_out[i]`` after ``length`` rising edges.  It arrives
complemented when ``length`` plus ``inverters`` is odd, which ``inverted``
gives.  The chains of the build of section 9 are given there.

In the lane's own description, chains 0 to 5 are those of each lane at the
top (chains 0 to 5 of ``u_lane0``, 6 to 11 of ``u_lane1`` and so on), on the
lane's ports ``scan_in[0]`` to ``scan_in[5]`` and
``scan_out[0]`` to ``scan_out[5]``.  No chain of either level has an
inverting repeater.

8.3 Checks of the description
-----------------------------

``make scan-shift-lane`` and ``make scan-shift-top`` read the description of
their level.  The testbench is built for the described number of chains and
flushed for the longest of them.  Every key of a chain record must equal the
trace of the netlist, the simulated length and inversion of each chain must
equal the description, and the shifted marker must reach the first flop
after one rising edge and the last flop after ``length`` rising edges.
``make check-scan-fault`` runs scan shift on a lane description with chain 2
one flop short and the first and last flops of chain 4 swapped, and passes
only when these faults are found and no others.  It also requires that no
description is written from a lane DEF in which one scan flop is renamed.
It runs outside CI, because it needs the final lane netlist.

Both scan shift runs passed with their descriptions in the clean run of
top-route-12 (6 lane chains and 32 top chains shifted intact), and the fault
run passed on lane-route-5.  The other results of that run are given in
Riobamba-JPB route record, section 20.

9. Figures of the release build
===============================

The tables of this section are written by ``make integration-figures``
(``flow/handoff/integration_figures.py``) from one build, after ``make
signoff``: sign-off's report of each level, the hand-off SDC check (its
``handoff-timing``, ``handoff-clock`` and ``handoff-ports`` lines), the
floorplan log and the scan chain descriptions.  Clock arrival is counted
from the clock port's edge and port slack is taken with the hand-off SDC of
each mode and corner.  The power and static-drop figures come from
sign-off's own checks.

The tables below come from the clean run of top-route-12 (commit 932a9eb,
release 1.0), in which one ``make signoff`` from a clean checkout gave
SIGNOFF PASS at both levels and every project script passed
(Riobamba-JPB route record, section 20).

.. include:: integration_figures.rst

10. Release 1.1 (ECO 1)
=======================

Release 1.1 adds the register COUNTER_CLEAR (Riobamba-JPB interface,
section 4.2) to the top by a functional ECO on release 1.0's routed top.
The lane, its database and its views are release 1.0's.  At the top's
boundary nothing moves: the ports, pins, pin order, outline and clock
tree are kept, and sign-off's ``frozen`` check compares them with release
1.0's final database.

10.1 What changed
-----------------

The following table lists the views of the top and whether release 1.1
changes them.  ``make handoff`` writes release 1.1's top into
``build/handoff/jpb_eco1/`` under the file names of the table, with the
design still named ``jpb``.

.. table:: Views of the top in release 1.1

   ==================================  ==============================================================
   view                                change against release 1.0
   ==================================  ==============================================================
   ``jpb_eco1.gds``, ``.def``          213 cells of the counter clear and 12 delay cells added, no
                                       cell moved or removed; every signal net routed again from its
                                       global guides (Riobamba-JPB route record of ECO 1)
   ``jpb_eco1.v``                      the same cells, with the new flop ``u_reg_cfg.clear_request``
   ``jpb_eco1.spef``                   new, since every net was routed again
   ``jpb_eco1_<corner>.lib``           written afresh by the fixed view scripts (section 10.2)
   ``jpb_eco1.lef``                    the same as release 1.0's, byte for byte
   ``jpb_eco1.<mode>.<corner>.sdc``    from the ECO's own SDC, in which the counters, the per-cycle
                                       sums and the five counter clock gates join the cfg-to-core
                                       exception; 6 of 6 within 1 ps of sign-off
   ``jpb_eco1.scan.json``              chain 31 (cfg_clk) has 90 flops in place of 89, with
                                       ``u_reg_cfg.clear_request`` after ``u_reg_cfg.we_q``; its
                                       inversion is given there
   ==================================  ==============================================================

A test program must take the scan chain description of release 1.1: the
longer chain 31 shifts one bit later and may invert.

10.2 Liberty views of release 1.0
---------------------------------

The top's Liberty views of release 1.0 are wrong on every cfg_clk input.
Written by release 1.0's view scripts from the top database of the clean
run top-route-13, they give ``reg_req``, ``reg_we``, ``reg_addr*`` and ``reg_wdata*`` setup
arcs of 8,758.9 to 8,949.4 ps at SS (8,742.7 to 8,859.0 ps at FF) and
``scan_in[31]`` 9,088.5 to 9,161.2 ps, where the block needs 8.9 to 199.4 ps
and 338.5 to 411.2 ps.  Against the 5 ns budget of the register port an
integrator would read a setup violation of about 3.9 ns that the block
does not have.  The views of this commit's flow time each port from the
clock of its own port delay only; the lane's views come out byte for byte
the same.

The clock-to-output tables of release 1.0's top views are wrong as well.
The view script timed every load point of a table in one session, and the
timer kept each output net's parasitic reduction from the first timing,
which had no port load; it also left the output pins with the 3.7 to
23.3 fF of pin capacitance that the model writer gives them, which the
integrator's timer adds to the port's load before the table is looked up.
Against the top's own timing (``make check-top-views-fault``, which writes
the views again with release 1.0's scripts; figures of the clean run
top-route-14) the ``scan_out[30:0]`` setup
arcs read up to 5.1 ps optimistic at SS and 7.2 ps at TT, ``scan_out[31]``
8.5 and 9.8 ps, and the hold arcs of both 16.5 and 14.7 ps pessimistic at
FF.  The views of this commit's flow read the parasitics again at every
point of a clock-to-output table and index each table by the load plus the
pin's capacitance.

The check ``make check-top-views`` compares the top's views with the
routed top's own timing by port group, at SS, TT and FF, and ``make
check-top-views-eco1`` does the same for release 1.1's top with its own
SDC; a view may read at most 1 ps optimistic and 10 ps pessimistic.  Their
results in the clean run are in section 10.3.

The lane's views keep release 1.0's way of measuring, since release 1.0's
top was built and signed off on them; their 13 files are the same byte for
byte.  Measured afresh, the lane's clock-to-output delays read 0.2 to
6.6 ps higher at SS for loads up to 11.52 fF and up to 16.9 ps higher at
92.16 fF (FF: up to 3.7 and 12.5 ps); flat timing, which compares every
lane port group through the view with the flat netlist, finds every group
at or below flat on both tops.

10.3 Views checked against the tops' own timing
-----------------------------------------------

In the clean run top-route-14 both checks passed: at SS, TT and FF the
45 port-group figures of release 1.0's top and the 45 of release 1.1's
lie between 5.9 ps pessimistic and 0.4 ps optimistic against each top's
own routed timing (1 ps optimistic and 10 ps pessimistic allowed).  The
scan outputs read 0.6 to 5.9 ps pessimistic, the ``reg`` and ``scan_31``
inputs 0.6 to 4.4 ps.  The table of each check is in the route record of
ECO 1, section 5, for release 1.1's top.
