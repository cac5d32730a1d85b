==============================
Riobamba-JPB design review
==============================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it.
Each reviewer hunted one kind of fault (ordinary operation, limits and mode
changes, or budgets) and reported only faults shown with a failing case.
Every finding, its fix in Riobamba-JPB specification and the test or run that
covers it are listed in the following table.  In the status column,
"passes" names the state in which the testbench run or check passed, "done"
names the flow run that shows the fix (placement figures are estimates),
"planned" means that the test or run does not exist yet, and "to be run"
means that no result of it exists yet.  Later changes to the architecture
are reviewed in the same way.  A second review of the plan added DR-20 to
DR-22.

.. list-table:: Design review findings
   :header-rows: 1
   :widths: 7 33 10 25 17 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-01
     - The last probe of a batch is still in the dispatch pipeline or hash
       stages when the next table's first directory beat arrives.  A barrier
       that looks only at queues and walkers lets the beat in, and the probe
       reads the new table.
     - serious
     - The first load beat after probes waits until no tag is in flight.
     - +test=reload, with and without a steal in progress
     - passes, bench at 75a4c31
   * - DR-02
     - A probe donated from the head of the queue reaches the thief unhashed
       in cycle 5.  Hash and directory read put its first node read at cycle
       10 or later, past the eight-cycle bound.
     - serious
     - Steals donate a ready-slot entry, already hashed and carrying its
       directory word, which loads the thief's walker directly.
     - steal-bound assertion in the RTL, +test=steal_queue
     - passes: the assertion holds in every bench run; steals happen in steal_queue and split
   * - DR-03
     - Both halves of one split probe reach reorder bank 0 in one cycle.  The
       losing lane sees ``res_ready`` fall two cycles late, and its next
       results overwrite a single input register.  The tag never retires and
       the block stops at 1,024 tags in flight.
     - serious
     - A result input FIFO of at least three entries per lane, with
       ``res_ready`` driven from its free space.
     - +test=rob_conflict
     - passes, bench at 75a4c31
   * - DR-04
     - On a split probe neither half writes the probe row id, so retire
       outputs the row id of the tag's previous use.
     - serious
     - Each half writes the probe row id with its own fields.
     - +test=split and +test=tag_wrap, over more than 1,024 probes
     - passes, bench at 75a4c31
   * - DR-05
     - An idle lane's own probe reaches the ready slot and takes the free
       walker just before a donation arrives.  With both walkers busy, the
       donation has nowhere to go.
     - serious
     - Idle counts every pipeline stage, and the thief reserves its free
       walker until the donation or a no-work reply arrives.
     - steal-bound assertion in the RTL, judged in +test=split,
       +test=steal_queue and +test=lanes, which make steals; the workload
       run makes none
     - passes in every bench run of both sign-off runs of the clean run of
       ba1f645; judged only in the runs that steal
   * - DR-06
     - With synchronous reset and a clock gate closed, a gated group keeps
       its value through reset.  A lane enable keeps 0x3 instead of 0xF, or a
       stale ready-slot probe writes a result into the cleared reorder
       buffer.
     - serious
     - Every clock gate is open while its domain's reset is asserted.
     - +test=both_resets from a random start state, four-state simulation
       after reset
     - passes: both_resets in the bench; four-state-rtl and four-state-top
       in the clean run of ba1f645 (no control output unknown over 2,400
       core cycles after reset)
   * - DR-07
     - A core reset alone clears the core half of a register-write toggle
       handshake, so the next write is acknowledged and lost, or a phantom
       write applies old data.  A cfg reset alone changes the held data
       during capture.
     - serious
     - Either reset resets both ends of every crossing, ``reg_ack`` is low
       while either domain is in reset, and every register is copied to the
       core again after either reset.
     - +test=core_reset, +test=cfg_reset, +test=both_resets
     - passes, bench at 75a4c31
   * - DR-08
     - Eight 33.6 um reorder macros at the spine's centre leave about 8 um of
       M2 and M4 there for some 780 east-west nets, about 105% of the
       derated tracks.
     - serious
     - The reorder buffer and write crossbar are placed in the east band
       below the keep-out.  The spine keeps the steal crossbar and the
       pipelines.
     - top global-route congestion report, layout picture at the trial
       placement
     - done, top-place-7: 713 nets against 1,885 tracks at the busiest spine cut, no overflow
   * - DR-09
     - Node banks on both sides of the lane put facing pin edges 87 um apart,
       plus 20 um from ``rd_out`` to ``addr_in``, against the loop's 60 um of
       wire.
     - serious
     - A 2 x 2 bank cluster around a walker column of at most 30 um, with
       every ``addr_in`` group at the middle and the next pointer on
       ``rd_out[63:52]``.
     - lane placed timing of the walk loop, slow corner
     - done, lane-place-3: walk loop slack +266.1 ps (est.)
   * - DR-10
     - The 690 ps output budget, with the top's port registers balanced to
       the lanes' clock insertion (about 350 to 430 ps), leaves -70 to
       +35 ps.
     - serious as reported, no fault under the budget convention
     - None needed.  Port budgets count from the mean clock arrival at the
       port registers, so insertion delay does not reduce them.  The
       core_clk pin is fixed at the foot of the channel and the port
       registers are balanced to the mean.
     - top sign-off port-budget and clock checks
     - passes in top-route-9 (clean run of 1a62af4): port skew 58.7 ps at
       worst against 62.5 ps; it failed in top-route-8 on
       ``u_egress.result_sent`` at 93.8 ps (DR-27)
   * - DR-11
     - With stale status, the arbiter grants a split on a walker at node 14
       of 32.  The victim is at node 17 at grant time and replies no-work,
       and the retry misses the eight-cycle bound.
     - serious
     - A chain is offered only at least four nodes before its midpoint, and
       a ready-slot entry only with both entries full.
     - steal-bound assertion in the RTL, +test=split
     - passes: the assertion holds in every bench run; steals happen in steal_queue and split
   * - DR-12
     - A match on a chain's last node discards the first read of the
       walker's next probe.
     - minor
     - Only reads of the matching probe are discarded.
     - +test=directed, length-1 chains and back-to-back hits
     - passes, bench at 75a4c31
   * - DR-13
     - Probes before any table load walk random directory words.
     - minor
     - A table-loaded flag turns such probes into misses without a walk.
     - +test=directed, probes straight after reset
     - passes, bench at 75a4c31
   * - DR-14
     - The ports still accept transfers for two or three cycles after a
       reset pin falls.
     - minor
     - The window is stated in Riobamba-JPB interface, section 5.
     - +test=core_reset, +test=both_resets (core reset in each cycle of a
       crossing)
     - passes, bench at 75a4c31
   * - DR-15
     - The minimum core reset length included the 128-cycle reorder clear
       that runs after release.
     - minor
     - The 40 ns minimum excludes the clear, and ``s_probe_tready`` is held
       at 0 during it.
     - +test=core_reset and +test=both_resets at 40 ns
     - passes, bench at 75a4c31
   * - DR-16
     - With a queue threshold of 0, empty lanes, the thief included, are
       granted and reply no-work without end.
     - minor
     - A lane offers an entry only at a queue level of at least
       max(threshold, 1), and the victim is never the thief.
     - +test=steal_queue at queue threshold 0
     - passes, bench at 75a4c31
   * - DR-17
     - Equivalence fails on ``scan_out``, tied low in the RTL but live after
       stitching.
     - minor
     - The scan ports are listed as inserted.
     - sign-off equivalence at both levels
     - passes: sign-off equivalence at both levels in the clean run of
       ba1f645, with the scan ports listed as inserted
   * - DR-18
     - The loop budget left out the 5% OCV.
     - minor
     - The budget is restated as about 830 ps.
     - lane placed timing, slow corner
     - done, lane-place-3: walk loop slack +266.1 ps with 5% derates (est.)
   * - DR-19
     - Swapping to scan flops after placement adds about 25% per flop to
       rows that are already packed.
     - minor
     - Flops are swapped before global placement and stitched after it.
     - utilization check at placement
     - done, lane-place-3: scan swap before global placement, 52.0% utilization
   * - DR-20
     - The plan's minimum core reset (synchroniser, lane re-register and one
       cycle, about 5 ns) is shorter than one ``cfg_clk`` period, so the
       cfg end of the register crossing can miss a core reset.
     - serious
     - Both reset pins have a minimum low time of 40 ns, four ``cfg_clk``
       cycles, which covers the synchroniser of either domain.
     - +test=core_reset, +test=cfg_reset, +test=both_resets: every reset
       exactly 40 ns, 16 starts over the ``cfg_clk`` period, a probe and a
       register read from the first cycle after, the core's enables checked
     - passes, bench on RTL; the specification already held the fix
   * - DR-21
     - Lane 2 holds about 40 queued probes, and a donation is on its way to
       it, when ``LANE_ENABLE`` goes from 0xF to 0xB.  The plan does not say
       what becomes of that work.  A dropped probe never retires, so the
       block stops at 1,024 tags and the load barrier never opens.
     - serious
     - Disabling stops only new dispatches and new steal requests.  The
       lane finishes its queue, its walks and a pending donation, and may
       still donate.
     - +test=lanes: disable with a deep queue and the sink stalled, 16
       disables while lane 2 steals, a load beat behind; RTL assertion that
       every steal request is answered within eight cycles
     - passes, bench on RTL; the design already behaved so
   * - DR-22
     - The throughput figure counts acceptances only.  On 8,192 probes the
       1,024 tags absorb a shortfall, so it reads 1.0 with lanes at 0.9
       probes per cycle.
     - serious
     - The workload run sends 100,352 probes and checks the result rate
       after start-up and the growth of the backlog (Riobamba-JPB
       specification, section 14.2).
     - +test=workload
     - passes, bench on RTL: 1.0000 probes and 1.00000 results per cycle,
       backlog growth 0.00
   * - DR-23
     - The lane's Liberty view, from the model writer, leaves out the 5%
       derates and takes every pin at an ideal edge.  The top passed
       ``u_reg_core.ctl_enable[1]`` to ``u_lane1/ctl_enable_q`` at +21.6 ps,
       and flat timing read -3.7 ps (top-route-7).
     - serious
     - The view's boundary arcs are timed again in the lane's database with
       the derates, over data and clock transitions and loads, with 3 ps of
       margin (Riobamba-JPB specification, section 9.3).
     - flat timing's comparison of every lane port group with the view
     - passes, top-route-9 (clean run of 1a62af4): every group 0.7 to
       4.5 ps lower through the view than flat
   * - DR-24
     - Flat timing counts the top's port budgets from a clock reference
       that the lanes' registers pull earlier, so probe inputs at the top's
       35 ps hold target read -0.5 ps flat (top-route-7).
     - serious
     - The route stage derives the target of input-port paths from the two
       references at FF (section 9.4), 38.1 ps in top-route-9, and searches
       port paths apart from register paths.
     - flat timing, func and shift at FF
     - passes, top-route-9: flat hold +5.3 ps at FF in both modes
   * - DR-25
     - The GDS writer puts the time of writing in each file, so a rebuilt
       lane GDS differs from the signed-off one and the top's levels check
       needs the lane's sign-off again.
     - minor
     - GDS is written with zero dates.
     - two builds from one database compared with ``cmp`` (route record,
       section 14); levels check of the top
     - passes: both levels byte-identical; levels passes in top-route-8
   * - DR-26
     - OpenSTA passes no clock edge through an ICG whose test enable is
       held at 1, so flat timing left every gated register untimed in
       shift.
     - serious
     - Flat timing reads run-time copies of the sequential libraries
       without the condition on the ICG clock arc.
     - flat timing in shift
     - passes, top-route-8: shift hold +5.1 ps at FF (it read -0.5 ps on
       top-route-7 once the gated registers were timed)
   * - DR-27
     - The tree builder's wire repair hangs registers behind a repeater, one
       buffer deeper than the rest of their tree, and the far-sink moves
       kept them there.  ``u_egress.result_sent``, on a port path, was
       clocked 93.8 ps after the mean of the port registers at SS, against
       62.5 ps (top-route-8, clocks check).
     - serious
     - Registers behind a clock repeater are hung at the leaf level again
       (``cts.tcl``), and a port register more than 40 ps from the mean
       with placement parasitics gets a leaf of its own on the tree net
       that brings it nearest (``clock_repair.tcl``).
     - sign-off clocks check of the top (port skew at every corner)
     - passes, top-route-9: 58.7 ps at worst against 62.5 ps
   * - DR-28
     - The LEF writer puts an obstruction over the whole outline on every
       layer the top uses, so the top's LEF closed the keep-out on M1 to M4,
       where the chip places its process monitor and fuse bank.
     - serious
     - The views step cuts the keep-out out of the M1 to M4 and implant
       obstructions of the top's LEF (``abstract.tcl``).
     - the top's LEF of the run, read by hand, with the views step's
       ``abstract: keep-out`` line (no automated check)
     - closed, top-route-9: M1 to M4 and the threshold and implant layers
       leave x 248.986 to 311.232 um, y 169.344 to 211.68 um free; M5 and
       above keep the whole outline
   * - DR-29
     - The east band's leaf copies and ROB clock buffers hang on tree nets
       whose drivers stand in the spine, and the repeater-leaf step of
       DR-27 added to their loads. ``clknet_3_5_0_core_clk_regs`` reached
       nine of them 154 to 188 um away in the east band, with 407 ps of
       slew at SS
       against 320 ps, and the ROB macros behind it were clocked 44 ps
       late, so hold cells on a read address path cost 38.7 ps of setup
       (top-route-9).
     - serious
     - A tree net with a buffer load over 200 ps with placement parasitics
       gets its loads beyond 100 um on a repeater at the nearest of them
       (``cts.tcl``), and the route stage sizes up buffers over 290 ps of
       load slew (``global_route.tcl``).
     - sign-off electrical and slack checks of the top
     - passes in the clean runs top-route-11 and top-route-12: SIGNOFF
       PASS, no slew pin over 320 ps, setup +13.9 ps
   * - DR-30
     - Flat timing counts the top's port budgets from a clock reference
       about 40 ps earlier than the top's own (section 9.4 of the
       specification), which leaves a ``core_clk`` output port that much
       less setup flat. The flow gave output ports no margin for it, and
       ``scan_out[23]`` read +37.5 ps in the top's sign-off and +0.5 ps
       flat (top-route-10). The ECO also read its constraints before its
       parasitics, so that its port budgets counted from another register
       than sign-off's and read the same port at 49.4 ps.
     - minor
     - The top's ECO brings each ``core_clk`` output port to 10 ps of setup
       plus the offset at SS by threshold swaps on its path, and reads the
       parasitics first (``eco.tcl``, ``flat_offset.tcl``; specification
       9.5).
     - flat timing in func and shift at SS
     - passes in the clean run top-route-12: flat setup +21.3 ps at
       ``scan_out[23]`` (+0.5 ps in top-route-11 without the target)
   * - DR-31
     - The top's Liberty views of release 1.0 time every data port against
       both clocks, so the worst path into a cfg_clk register is launched
       by core_clk and its 8.75 ns launch edge goes into a check labelled
       cfg_clk: ``reg_*`` setup arcs of 8,758.9 to 8,949.4 ps at SS and
       ``scan_in[31]`` 9,088.5 to 9,161.2 ps, where the block needs 8.9 to
       199.4 and 338.5 to 411.2 ps.
     - serious
     - Each port is timed only from the clock of its own port delay in the
       SDC (``view_tables.tcl``), and a second figure for one table point
       stops the view (``view_tables.py``).
     - ``make check-top-views`` on release 1.0's top and
       ``check-top-views-eco1`` on release 1.1's; ``make
       check-top-views-fault`` fails on views written by release 1.0's
       scripts
     - passes in top-route-14: ``check-top-views`` and
       ``check-top-views-eco1`` PASS, cfg_clk input groups within 0.6 to
       4.4 ps pessimistic; the fault run fails on the cfg_clk inputs by
       8,751 to 8,754 ps
   * - DR-32
     - The clock-to-output tables of the top's views time every load point
       in one session; the timer keeps an output net's parasitic reduction
       from its first timing, without the port load, and the integrator's
       timer adds the output pin's 3.7 to 23.3 fF of capacitance to the
       load before it reads the table.  ``scan_out[31]`` read up to 9.8 ps
       optimistic in setup at TT and 14.7 ps pessimistic in hold at FF
       against the top's own timing.
     - minor
     - The tops' tables read the parasitics again at every point and give
       each table its own load axis, the load plus the pin's capacitance
       (``VIEW_LOAD_METHOD`` fresh).  The lane keeps release 1.0's
       measurement, on which release 1.0's top was built and signed off;
       measured afresh its delays read up to 6.6 ps higher at SS for loads
       up to 11.52 fF, and flat timing finds every lane port group at or
       below flat.
     - ``make check-top-views``, ``check-top-views-eco1``; flat timing on
       both tops for the lane
     - passes in top-route-14: scan outputs of both tops 0.6 to 5.9 ps
       pessimistic; flat timing on both tops, 22 lane port groups at or
       below flat

2. ECO 1
========

The plan of ECO 1, the counter clear of release 1.1 (Riobamba-JPB
specification, section 16), was reviewed in the same way, with the findings
in the following table.

.. list-table:: Design review findings of ECO 1
   :header-rows: 1
   :widths: 7 33 10 25 17 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - ECO1-1
     - An ECO route in a new session on the routed top routes every net
       again.  Two delay cells in front of scan inputs on the routed
       database of top-route-6 sent the router's track assignment over all
       of the top's wires, and its first pass stood at 294,360 violations at
       40% (route record, section 11).  Routed that way, the ECO gives up
       the parasitics and margins of release 1.0.
     - serious
     - A trial with one buffer on the routed top of release 1.0 decides the
       method.  If the changed nets alone cannot be routed, the ECO keeps
       the placement and hold cells of release 1.0 and routes every net
       again from kept global-route guides, and the route record says so.
     - the one-buffer routing trial in the route record, with its
       first-pass violation count, and the ``[frozen]`` figures
       ``nets_rerouted`` and ``cells_moved`` of the ``jpb_eco1`` sign-off
     - done, top-route-13-eco1: the trial routed only the touched nets, the edit did not (route record of ECO 1), so every net was routed again from kept guides; frozen PASS, 0 cells moved, 12,070 nets with new wires
   * - ECO1-2
     - A donation is delivered in the clear's capture cycle C.
       STEAL_COUNT goes to 0 in C, but ``steals_q`` takes the donation in C
       and adds it in C+1, so a read after the ack returns 1 where 0 is
       due.  NODE_READ_COUNT is off in the same way by the node reads of C,
       up to 16.
     - serious
     - The clear also zeroes the registered sums ``steals_q``,
       ``noworks_q`` and ``node_reads_q``, so every counter holds exactly
       the events from C+1 on (Riobamba-JPB specification, section 16.1).
     - +test=clear with a donation, a no-work reply and node reads in C and
       in C-1, against the reference model
     - passes, +test=clear (events in C and C-1 of every counter reached), 575223e
   * - ECO1-3
     - The clear reaches the enables of the five counter clock gates from
       the cfg_clk flop ``u_reg_cfg.clear_request``.  The cfg-to-core
       exception lists only the request synchroniser,
       ``u_reg_core.ctl_*`` and ``u_reg_core.snapshot*``, so that path is
       timed as if the two clocks were synchronous, hold at FF included.
       The SDC of release 1.0 may not change.
     - serious
     - The ECO's own copies of both mode SDC files add the counters, the
       sums and the five gate enables to the cfg-to-core exception, with
       its bound, no hold check and its reason (Riobamba-JPB
       specification, section 16.2).  The sign-off configuration of
       ``jpb_eco1`` gives the clear a crossing entry of its own that names
       the same registers and gates as its destinations.
     - ``jpb_eco1`` sign-off: slack at FF in both modes, crossings check
     - passes, jpb_eco1 sign-off of top-route-13-eco1: hold +15.0 ps at FF in both modes, crossings 5 of 5; top-route-15 (9fc0899), with the clear's own entry: hold +15.0 ps at FF in both modes, crossings 6 of 6
   * - ECO1-4
     - ``core_reset_n`` also resets every other unit of the top and the
       lanes, so the planned single gate on the counters' reset net would
       clear the lanes' tables with the counters, and equivalence with the
       patched RTL would fail.
     - minor
     - A gate in the reset term of each register bit that the clear resets.
       The plan puts the size at about 200 cells plus hold cells.
     - ``jpb_eco1`` sign-off: equivalence, ``cells_added`` goal
     - passes, jpb_eco1 sign-off of top-route-13-eco1: equiv 6 of 6, 225 cells added (goal at most 225)
