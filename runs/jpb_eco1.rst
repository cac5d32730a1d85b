===================================================
ECO 1 on the routed top (``jpb_eco1``, release 1.1)
===================================================

ECO 1 adds the counter clear of the Riobamba-JPB specification, section 16,
to release 1.0's routed top. The start is the final top database of the
clean run top-route-13: ``make signoff`` from an empty build folder at
51454cc, whose inputs of the build equal 932a9eb's (2 h 23 min at 8
threads, SIGNOFF PASS ``jpb_lane`` with 28 checks and ``jpb`` with 29, every
project script passed, ``signoff: every step passed``). Its top database
has the figures of top-route-12, the clean run of 932a9eb: setup +13.884 ps, hold
+15.006 ps, wire length 253,619 um, power 166.28 mW.

1. The edit
===========

``flow/eco1/edit.py`` finds every object by name in the database and adds
213 cells; every cell of the release stays where it is: it is LOCKED
through each legalisation and set back to PLACED after it, so the final
database holds it PLACED; sign-off's frozen check counts 0 cells moved. Synthesis encodes the cfg side's request sequence one-hot
(``state[0]`` COPY, ``state[1]`` WAIT, ``state[2]`` IDLE, ``state[3]``
DRAIN), in the release and in the patched copy alike.

.. table:: Cells added by the edit

   ==========================  =====  ==============================================
   cell                        count  use
   ==========================  =====  ==============================================
   AND2x2_ASAP7_75t_R          175    171 counter and sum bits, four in the cfg logic
   OR2x2_ASAP7_75t_R           7      five clock-gate enables, two in the cfg logic
   BUFx4_ASAP7_75t_R           11     clear to groups of at most 16 bit gates
   OR2x4_ASAP7_75t_R           1      clear (active low) root
   NOR2x1_ASAP7_75t_R          5      clear, link reset, decode, next state
   XNOR2xp5, XOR2xp5 (R)       3      capture, handshake, request toggle
   AO22x1_ASAP7_75t_R          3      DRAIN and ack next state, clear_request
   AND5x1, NAND4xp75, NOR3x1   4      decode of a write to 0x003
   INVx1_ASAP7_75t_R           3      decode, clear_request and data polarity
   SDFHx1_ASAP7_75t_L          1      ``u_reg_cfg.clear_request``
   ==========================  =====  ==============================================

The plan counted 13 sum bits; the registers have 11 (``steals_q`` 3,
``noworks_q`` 3, ``node_reads_q`` 5), so 171 bits get a gate. The new flop
joins the cfg_clk chain after its nearest ungated neighbour,
``u_reg_cfg.we_q``, on that neighbour's clock leaf, and the chain grows from
89 to 90 flops.

The first form of the edit gated the DRAIN bit and the ack with the write
alone. Sign-off's equivalence, run on the edited database before any
routing, failed on exactly those two registers: it compares next states in
every state, the unreachable ones with two one-hot bits set included, and
synthesis ORs the terms of every set bit. Both are now rebuilt under the
write as synthesis maps them, and equiv passes (6 of 6), as do rtl,
structure and crossings.

2. Routing trial and method
===========================

One buffer (BUFx2) was put in front of ``u_reg_cfg.we_q/D`` on the routed
top, in a new session, and routed by ``make eco1-trial``. Earlier trials
on the lane (one buffer in front of ``u_steal.stl_don_work[0]/D``) had
shown the two ways the detailed router can take it:

.. table:: One-buffer trials (4 threads)

   ========================  ================  ===================  ===============  =====================
   trial                     nets with guides  first pass           time             nets with new wires
   ========================  ================  ===================  ===============  =====================
   lane, every net           13,957            217 markers, tracks  7 min a pass     not measured (stopped
                                               of every net         in the second)
   lane, touched nets only   2                 217 markers          842 s, 2 passes  1 and the new one
   top, touched nets only    2                 508 markers          2,672 s,         1 and the new one
                                                                    2 passes
   ========================  ================  ===================  ===============  =====================

With every net keeping its guides the router assigned tracks to every wire
of the design again, as in the release's own trial (294,360 violations at
40% of the first pass). With the guides of every untouched net cleared
and the touched nets' wires destroyed, only the two touched nets got new
wires (the DEF before and after compared by ``flow/eco1/rerouted.py``;
67 and 140 clock nets came back with their ``TAPER`` marks dropped and the
same shapes). The markers are the router's reading of the release's own
wires at its tile edges: ``drt::check_drc`` on the lane's routed database,
before any edit, gives 167, and sign-off's routing check, which leaves such
markers out, passed on both trial databases (6 of 6 on the top).

The touched-nets method then failed on the real edit, twice:

- Only the 420 touched nets: the first pass left 1,357 markers and the
  second 578, 70 of them on touched nets in the counter area, where the
  new gates sit between the release's wires. The third pass stopped with
  ``[ERROR DRT-1231] Pin u_steal_crossbar.g_work\[1\].work\[36\]/SI does
  not have access point`` on an untouched net far from the edit.
- The touched nets and the 944 nets of every cell within 3 um of a new
  cell (two passes, 497 markers): sign-off's lvs found three shorts
  (``VDD`` to ``eco1_clear_buffer_10_y``, ``_00525_`` to ``_03400_``,
  ``_00486_`` to ``net2394``, all in the counter area) and five wires
  missing from the GDS; every other check that ran passed.

So the ECO keeps 1.0's placement and hold cells and routes every signal
net again from its kept global-route guides (``ECO_ROUTE_METHOD = all``),
in the session that edits the database. The router took 2,054 s to 0
violations in seven passes (7,513, 1,393, 1,169, 78, 2, 2, 0). Delay cells
for hold then go on every endpoint under 15 ps, as in the release's route
stage.

The first run of this method routed the delay cells' 24 nets as the
touched-nets method does, with every other net's guides cleared, and
sign-off then found 30 nets open (``_02415_``: ``route_hold10190/A`` on M1
does not reach ``_15197_/A``) and no other fault but the size goal (setup
+9.1 ps at SS, hold +15.0 ps at FF, 26 checks passed). After the route of
every net the router still holds the design, so the delay cells' nets are
now routed with every guide in place, as the release's route stage does
(``route_hold.tcl``); the second run took 1,025 s for that route, from 100
markers to 0.

3. Results
==========

After the route of every net the router reported 0 violations, and 12
endpoints sat between +14.6 and +15.0 ps of hold at FF, under the route
stage's 15 ps target (``eco: hold eco1_hold10210 HB1xp67_ASAP7_75t_R at
u_reg_cfg.wdata_q[5]/SI`` and eleven like it, in ``u_ingress``,
``u_dispatch``, ``u_rob_write``, ``u_steal_crossbar`` and
``u_reg_core``). The flow's own extraction read setup -1.4 ps on the input
path from ``s_probe_tuser[10]`` to ``u_ingress.ready_q`` (release 1.0:
+2.0 ps there), which sign-off, whose port budgets count from its own
reference register, reads as +8.9 ps.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 67 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 250 s
   PASS  routing      6 of 6 items passed, 337 s
   PASS  drc          3 of 3 items passed, 1135 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS jpb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run signoff/jpb_eco1.toml --release`` on the same build ended in
SIGNOFF PASS (31 checks, the record among them). The table compares the
ECO's top with release 1.0's, both from sign-off's figures in the single
clean run top-route-15 (section 6). Release 1.0's column equals
top-route-12's record, the clean run of 932a9eb (setup +13.884 ps, hold
+15.006 ps, wire length 253,619 um, power 166.28 mW), whose GDS
top-route-13, -14 and -15 repeat byte for byte; the delay cells are counted
by cell name (``HB*``) in each top's final netlist.

.. table:: Release 1.0 (top-route-12, as repeated in top-route-15) and release 1.1 (top-route-15)

   ==============================  ==============  ==============
   figure                          1.0             1.1
   ==============================  ==============  ==============
   setup, func, SS (ps)            +13.9           +8.9
   setup, func, TT (ps)            +193.3          +194.1
   setup, func, FF (ps)            +278.9          +279.7
   setup, shift, SS (ps)           +768.8          +735.2
   setup, shift, TT (ps)           +925.0          +902.9
   setup, shift, FF (ps)           +996.9          +993.3
   hold, func, SS (ps)             +35.6           +35.0
   hold, func, TT (ps)             +22.1           +22.5
   hold, func, FF (ps)             +15.0           +15.0
   hold, shift, SS (ps)            +35.6           +35.0
   hold, shift, TT (ps)            +22.1           +22.5
   hold, shift, FF (ps)            +15.0           +15.0
   wire length (um)                253,619         257,026
   DRC violations                  0               0
   static IR drop (%)              1.46            1.46
   power at TT (mW)                166.28          166.29
   placed cells                    20,681          20,906
   cells added                     -               225
   cells moved                     -               0
   cells removed                   -               0
   nets with new wires             -               12,070
   delay (hold) cells, final       4,563           4,575
   hold cells of the route stage   74              74 and 12 of
                                                   the ECO
   port skew (ps)                  45.2            45.2
   DRC, LVS                        clean           clean
   flat timing setup / hold (ps)   +21.3 / +4.9    +21.2 / +5.0
   ==============================  ==============  ==============

Timing through the SRAMs, power and IR rest on typical-only SRAM views, so
those figures are estimates. The ECO cost 5.0 ps of setup at SS, on the
input path of section 3 whose wires the route of every net changed; hold
and port skew did not move.

4. Own checks
=============

On the ECO's top: scan shift of 32 chains intact (12,711 scan flops, chain
31 with 90 flops), as the scan chain description written from the ECO's
database gives them; four-state on the patched RTL and on the ECO's
netlist (2,400 core and 300 cfg cycles after reset); the floorplan check
of the final database and its fault run; flat timing with release 1.0's
lanes (setup +21.2 ps, hold +5.0 ps, 22 lane port groups at or below
flat); the hand-off SDC against sign-off, 6 of 6 within 1 ps. The ECO's
views were written afresh by the fixed view scripts (``view_tables:
setup at the smallest slews moved +10.6 to +38.3 ps``); their LEF equals
release 1.0's byte for byte.

Not run in top-route-13-eco1: a single ``make signoff`` from an empty
build folder (the stages of release 1.0 came from top-route-13), and the
comparison of release 1.1's views with its own timing; both ran in
top-route-14 (section 5), and in one ``make signoff`` of one commit in
top-route-15 (section 6). Not run at all: gate-level simulation of the ECO
netlist beyond sign-off's gatesim (24 of 24).

Two runs here were disturbed by the build itself: the lane's views, which
the fixed view scripts wrote again (the same bytes), were missing for
minutes while an early sign-off of this database and the ECO's views ran,
so that run failed macros, power and ir and the views stopped; both were
run again and passed.

5. Clean run top-route-14
=========================

Commit b54a677 fixed the clock-to-output tables of the tops' views (the
timer had kept each output net's parasitic reduction from its first
timing, and the integrator's timer added the output pin's capacitance to
the load; integration notes, section 10.2). ``make signoff THREADS=8
RUN_NAME=top-route-14`` then ran in a fresh clone of b54a677 with an empty
build folder. It built the lane, release 1.0's top, the ECO stage (47 min),
the final stage, GDS, views and hand-off in 2 h 43 min, and stopped at the
ECO's cell record:

.. code-block:: text

   cell_record: error: build/jpb_eco1/synth.v is missing
   make: *** [flow/eco1/eco1.mk:197: cells-record-eco1] Error 2

The rule named the patched copy's netlist through ``ECO_NETLIST``, which
``eco/eco.mk`` defines but the Makefile read after ``flow/eco1/eco1.mk``,
so make saw no prerequisite there (nor for the sign-off of ``jpb_eco1``,
which reads the same netlist); the earlier builds had that netlist from
CI. f2ba76b reads ``eco/eco.mk`` first and names the netlist for the
sign-off too; it changes ``Makefile`` and ``flow/eco1/eco1.mk`` only, and
no stage's stamp. ``make signoff`` again in the same clone and build
folder at f2ba76b synthesised the patched copy (12,103 cells, as before),
rebuilt nothing else, and ran every sign-off and project script in 1 h
10 min, ending in ``signoff: every step passed``. This is not one run of
one commit from an empty folder; that run was made at 9fc0899 as
top-route-15 (section 6).

The layout is the one of top-route-13 and top-route-13-eco1: the GDS of
the lane, of release 1.0's top and of the ECO's top are the same byte for
byte (sha256 ``590bddcb...``, ``7ced701e...``, ``2cd86ebb...``), the SPEF
files differ only in their date line, the flow's final timing reports are
the same, and the lane's 13 view files are the same. The top's database
files differ in bytes after the detailed placement and after the detailed
route, with the same GDS and SPEF. Every figure of sections 3 and 4 stands
for this run; the sign-off figures in ``runs/signoff.csv`` came out the
same, so that file is unchanged. The cell record's rows name the run top-route-14 and
the commit ``f2ba76b-modified``: the second part wrote them again while
the first part's rows stood uncommitted in the clone.

.. code-block:: text

   SIGNOFF PASS jpb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jpb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS jpb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS hand-off SDC: 12 of 12 within 1 ps of sign-off, without warnings
   PASS hand-off SDC: 6 of 6 within 1 ps of sign-off, without warnings
   PASS top-views: 45 figures of the top's port groups, view within +1 and -10 ps of the top's own timing (slow, typ, fast)
   FAIL top-views: 45 figures of the top's port groups, view within +1 and -10 ps of the top's own timing (slow, typ, fast)
   check-top-views-fault: the check failed on the views of release 1.0, as expected
   PASS top-views: 45 figures of the top's port groups, view within +1 and -10 ps of the top's own timing (slow, typ, fast)
   signoff: every step passed

The release bars on the same build (``make release-lane``, ``release-top``
and ``release-eco1`` at 4 threads each, started as the sign-off of each
level had written its record):

.. code-block:: text

   SIGNOFF PASS jpb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jpb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jpb_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.1's views against the ECO's own timing by port group
(``check-top-views-eco1``; view minus own, ps; a view may read 1 ps
optimistic and 10 ps pessimistic):

.. code-block:: text

   ======  =======  =========  =====  =======  =======  ==========
   corner  group    direction  check  view     own      view - own
   ======  =======  =========  =====  =======  =======  ==========
   slow    probe    input      setup  +546.4   +549.5   -3.1
   slow    probe    input      hold   -382.8   -378.3   -4.5
   slow    probe    output     setup  -315.5   -310.6   -4.9
   slow    reg      input      setup  +4875.4  +4876.6  -1.2
   slow    reg      input      hold   -44.1    -41.1    -3.0
   slow    reg      output     setup  +4647.3  +4651.0  -3.7
   slow    result   input      setup  +684.1   +683.7   +0.4
   slow    result   input      hold   -339.2   -335.3   -3.9
   slow    result   output     setup  -218.5   -213.5   -5.0
   slow    scan     input      setup  +599.1   +598.9   +0.2
   slow    scan     input      hold   -348.5   -344.7   -3.8
   slow    scan     output     setup  -484.9   -479.0   -5.9
   slow    scan_31  input      setup  +4582.2  +4586.0  -3.8
   slow    scan_31  input      hold   +272.7   +273.3   -0.6
   slow    scan_31  output     setup  +4145.0  +4148.6  -3.6
   typ     probe    input      setup  +608.6   +611.4   -2.8
   typ     probe    input      hold   -299.3   -294.9   -4.4
   typ     probe    output     setup  -85.0    -79.6    -5.4
   typ     reg      input      setup  +4911.3  +4913.4  -2.1
   typ     reg      input      hold   -41.0    -38.1    -2.9
   typ     reg      output     setup  +4740.8  +4744.1  -3.3
   typ     result   input      setup  +710.0   +710.4   -0.4
   typ     result   input      hold   -273.8   -269.1   -4.7
   typ     result   output     setup  -22.8    -17.3    -5.5
   typ     scan     input      setup  +701.8   +702.1   -0.3
   typ     scan     input      hold   -281.9   -277.4   -4.5
   typ     scan     output     setup  -215.5   -210.1   -5.4
   typ     scan_31  input      setup  +4682.7  +4687.0  -4.3
   typ     scan_31  input      hold   +194.2   +195.4   -1.2
   typ     scan_31  output     setup  +4371.4  +4374.7  -3.3
   fast    probe    input      setup  +639.1   +642.2   -3.1
   fast    probe    input      hold   -253.5   -249.2   -4.3
   fast    probe    output     hold   +404.0   +404.7   -0.7
   fast    reg      input      setup  +4933.0  +4935.3  -2.3
   fast    reg      input      hold   -42.4    -39.3    -3.1
   fast    reg      output     hold   +106.5   +108.6   -2.1
   fast    result   input      setup  +723.0   +723.8   -0.8
   fast    result   input      hold   -239.6   -234.9   -4.7
   fast    result   output     hold   +332.7   +333.2   -0.5
   fast    scan     input      setup  +755.3   +756.2   -0.9
   fast    scan     input      hold   -245.1   -240.6   -4.5
   fast    scan     output     hold   +389.6   +390.2   -0.6
   fast    scan_31  input      setup  +4742.8  +4747.2  -4.4
   fast    scan_31  input      hold   +144.6   +146.2   -1.6
   fast    scan_31  output     hold   +383.8   +385.8   -2.0
   ======  =======  =========  =====  =======  =======  ==========

6. Clean run top-route-15
=========================

9fc0899 gave the counter clear a crossing entry of its own in the sign-off
configuration of ``jpb_eco1``, naming the five counters, their per-cycle
sums and the five counter clock gates as its destinations, as the ECO's SDC
crossing set does; it changes nothing else that the build reads. ``make
signoff THREADS=8 RUN_NAME=top-route-15`` then ran once, in a fresh clone
of 9fc0899 with an empty build folder, and ended in ``signoff: every step
passed`` after 4 h 02 min 30 s (``/usr/bin/time -v``; 17.6 GB at most).
The lane's final database was written 21 min in, release 1.0's top
1 h 37 min in; the ECO stage took 50 min (the route of every net, as in
section 2), the sign-off and project steps of all three levels 1 h 14 min.

The layout is that of top-route-13, -14, -13-eco1 and -14-eco1: the GDS of
the lane, release 1.0's top and the ECO's top are the same byte for byte
(sha256 ``590bddcb...``, ``7ced701e...``, ``2cd86ebb...``), and so are the
flow's final timing reports and the tables of the view checks. Sign-off's
figures came out as in top-route-14, so ``runs/signoff.csv`` is unchanged;
the cell record's rows name top-route-15 and 9fc0899. The crossings check
of ``jpb_eco1`` passed 6 of 6, with the 176 crossings from
``u_reg_cfg.clear_request`` taken by the clear's own entry.

.. code-block:: text

   SIGNOFF PASS jpb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jpb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing func slow: setup 21.3 ps, hold 25.0 ps, ...
   PASS flat timing func fast: setup 242.1 ps, hold 4.9 ps, ...
   PASS boundary: 22 lane port groups, view at or below flat (setup at slow, hold at fast)
   scan-shift-lane: PASS 6 chains, 394 to 398 flops a chain, 2384 scan flops, 6 shifted intact, ...
   scan-shift-top: PASS 32 chains, 89 to 441 flops a chain, 12710 scan flops, 32 shifted intact, ...
   four-state-rtl: PASS checked 2400 core and 300 cfg cycles after reset, 1 s
   four-state-top: PASS checked 2400 core and 300 cfg cycles after reset, 24 s
   check-floorplan-final-fault: the check failed on the wire in the keep-out and the foreign enable, and passed the deep one, as expected
   PASS hand-off SDC: 12 of 12 within 1 ps of sign-off, without warnings
   PASS  crossings    6 of 6 items passed, 142 s
   PASS  frozen       7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  drc          3 of 3 items passed, 965 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS jpb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS flat timing func slow: setup 21.2 ps, hold 24.9 ps, ...
   PASS flat timing func fast: setup 242.5 ps, hold 5.0 ps, ...
   scan-shift-eco1: PASS 32 chains, 90 to 441 flops a chain, 12711 scan flops, 32 shifted intact, ...
   four-state-rtl-eco1: PASS checked 2400 core and 300 cfg cycles after reset, 2 s
   four-state-eco1: PASS checked 2400 core and 300 cfg cycles after reset, 26 s
   check-floorplan-final-eco1-fault: the check failed on the wire in the keep-out, as expected
   PASS hand-off SDC: 6 of 6 within 1 ps of sign-off, without warnings
   PASS top-views: 45 figures of the top's port groups, view within +1 and -10 ps of the top's own timing (slow, typ, fast)
   FAIL top-views: 45 figures of the top's port groups, view within +1 and -10 ps of the top's own timing (slow, typ, fast)
   check-top-views-fault: the check failed on the views of release 1.0, as expected
   PASS top-views: 45 figures of the top's port groups, view within +1 and -10 ps of the top's own timing (slow, typ, fast)
   signoff: every step passed

The release bars ran on the same build at 4 threads each (``make
release-lane``, ``release-top``, ``release-eco1``), each started as
``make signoff`` printed that level's verdict, beside its later steps:

.. code-block:: text

   SIGNOFF PASS jpb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (9 min 13 s)
   SIGNOFF PASS jpb: 30 passed; not applicable: frozen, antenna, rebuilt, faults                  (25 min 43 s)
   SIGNOFF PASS jpb_eco1: 31 passed; not applicable: antenna, rebuilt, faults                     (32 min 15 s)

Release 1.1 is the commit that adds this run's records to 9fc0899; between
the two only documents and records change (``runs/``, ``doc/``,
``README.md``), no input of the build.
