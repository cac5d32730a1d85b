=============================
Riobamba-JPB specification
=============================

1. Design
=========

Riobamba-JPB is the hash-join probe balancer of one join engine.  The host
loads a build table of at most 1,024 rows and then streams probes.  The
block walks hash chains in four lanes, moves work between lanes by stealing,
and returns one result per probe in probe order.  It is built in ASAP7 for
800 MHz at the slow corner (SS, 0.63 V, 100 C) on the approved cell list of
section 13.  What is seen at the ports and registers is given in
Riobamba-JPB interface.  Release 1.1 adds a counter clear to release 1.0
by an ECO on the routed top (section 16).

The design has two levels, listed in the following table.  The lane partition
is hardened once and placed four times.  Cell counts are those of the first
synthesis on the approved list, before scan, clock tree and repair (run
record "First synthesis: cell counts and recipe").

.. table:: Levels

   =========  ==========  ===================  ==============  ========================  =====================
   level      module      instances            own cells       macros                    signal layers
   =========  ==========  ===================  ==============  ========================  =====================
   top        jpb         1                    12,047          8 x fakeregfile_128x64    M1 to M7 (M8, M9 power)
   partition  jpb_lane    4 (u_lane0..3)       10,645          6                         M1 to M6
   =========  ==========  ===================  ==============  ========================  =====================

The requirements plan about 112,000 cells (16,000 at the top and 24,000 in
each lane) and 32 macros.  The number of walkers per lane (``WALKERS``, a
parameter of ``jpb_lane`` whose default is set in the RTL) moves the size
most, and 2 to 4 is allowed.  Each walker adds about 1,740 cells to a lane,
so the block holds 40,687 cells with two walkers and 54,627 with four.
``WALKERS`` is therefore 4, the count nearest the plan, and the planned size
is corrected to about 55,000 cells.  No logic is added to reach the planned
size.

1.1 Walker count
----------------

At one probe per cycle and a mean walk of four nodes, the four lanes must
issue four node reads per cycle, which is one per lane.  A probe holds a
walker for its node reads plus about one cycle, so with two walkers each
would be busy about (4 + 1) x 0.25 / 2 = 63% of the time (est.), and with
four walkers about 31%.  Bank conflicts between walkers and the 32-node
chains, which hold one walker for 32 cycles and are shared out by stealing
(section 6), take part of the rest.  The workload run of section 14.2 measures the rate of the block.

1.2 RTL freeze
--------------

The RTL is frozen from the first routed runs of both levels on.  The
measured outlines are given in the following table.  After the freeze an
RTL change needs a reason from a report, a review row or a failing test,
and coverage is part of CI.

.. table:: Measured outlines at RTL freeze

   =========  ======================  ================================  ==============
   level      die (um)                utilization                       run
   =========  ======================  ================================  ==============
   partition  108.432 x 90.720        52% at floorplan, 56% routed      lane-route-2
   top        311.232 x 211.680       67% routed, lanes counted         top-route-1
   =========  ======================  ================================  ==============

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

The block has two clocks, listed below.  Clock names in the SDC files equal
the port names.

.. table:: Clocks

   ========  ==========  ===========  =====================================
   clock     functional  scan shift   relation
   ========  ==========  ===========  =====================================
   core_clk  1.25 ns     10 ns        asynchronous to cfg_clk
   cfg_clk   10 ns       10 ns        asynchronous to core_clk
   ========  ==========  ===========  =====================================

The modes are ``func`` and ``shift``.  In ``shift`` both clock ports carry the
100 MHz tester clock and ``scan_en`` is 1 by case analysis.  Clock
uncertainty is 40 ps for setup and 8 ps for hold in both modes.  Capture
mode is not timed in sign-off.

2.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low.  Each
enters its own domain through a two-flop synchroniser of plain flops
(``jpb_sync_reset``) and is used synchronously everywhere else, because no
ASAP7 scan flop has an asynchronous reset.  Each reset is also synchronised
into the other domain, and it resets both ends of each crossing between the
domains.  The lane's ``core_rst_n`` port receives the top's synchronised
reset and registers it once more, so the lanes leave reset one cycle after
the top.  Clock gates are open while their domain's reset is asserted, so
gated registers are reset too.  Both clocks must run during a reset.

The minimum low time of each reset pin is set by the slower domain that it
must reach.  The derivation is given in the following table, where the first
row allows for a capture lost to metastability.

.. table:: Minimum reset length

   ==========================================  ==================  =================
   step                                        core_clk domain     cfg_clk domain
   ==========================================  ==================  =================
   pin to first reliable sampling edge         1 cycle             1 cycle
   two-flop synchroniser                       2 cycles            2 cycles
   lane re-register                            1 cycle             -
   one cycle with reset asserted at the logic  1 cycle             1 cycle
   total                                       5 cycles, 6.25 ns   4 cycles, 40 ns
   ==========================================  ==================  =================

Both pins therefore have a minimum low time of 40 ns.  The 128-cycle clear
of the reorder buffer (section 7) runs after ``core_rst_n`` is released,
with ``s_probe_tready`` held at 0, and is not part of the minimum length.

A reset of one domain alone behaves as stated in Riobamba-JPB interface,
section 5.  A core reset discards all work in flight and keeps the register
values, which are copied to the core domain again before ``s_probe_tready``
rises.  A cfg reset returns the registers to their reset values and lets the
work in flight finish.  During a cfg reset alone, ``s_probe_tready`` is held
at 0 from the third ``core_clk`` edge after the pin falls until the reset
values have been copied to the core domain, because the core end of the
register crossing is in reset for that time.

Because of the two synchroniser stages, the ports still accept transfers for
two cycles after a reset pin falls.  Riobamba-JPB interface, section 5 states
this window, and the transfers in it are discarded by the reset.

3. Lane partition
=================

3.1 Pipeline
------------

The lane contains the following units, in data-flow order.  Each lane port
is a flop at the pin.

1. The dispatch input register.  Probe beats go to the probe queue, and load
   beats are written straight into the directory or a node bank.  A
   table-loaded flag is cleared by reset and set by the first load beat.
   Probes that arrive before it is set are misses without a walk.
2. The probe queue, a 128 x 64 single-port macro with a flop bypass when the
   queue is empty.
3. The hash unit (section 3.2).
4. The directory read (256 x 32) into a two-entry ready slot.  Hash and
   directory run ahead of the walkers, so a freed walker issues its first
   node read in the next cycle.  A ready-slot entry (tag, key, probe row id,
   head, mid-chain pointer, length) is also the unit that a steal donates.
5. The walkers.  Each issues at most one node read per cycle.  A walk ends at
   the first key match or after ``length`` nodes, so no null pointer is
   needed.  An empty bucket (length 0) gives a miss without a walk.
6. Bank arbitration over the four 256 x 64 node banks, with rotating
   priority among the walkers.  A walker that keeps requesting a bank is
   passed over at most ``WALKERS`` - 1 times before it is granted.
7. The key compare, one stage behind the read.  After a match, a read
   already issued for the same probe is discarded, while a read for the
   walker's next probe is kept.
8. The result register and its skid register, driving ``res_*``.

3.2 Hash unit
-------------

The bucket is the multiplicative hash of Riobamba-JPB interface, section 2.2.
Only bits [31:24] of the low product word are used, so partial products above
bit 31 are dropped.  The constant multiplier is pipelined over three stages.

3.3 Chain-walk loop
-------------------

The chain walk closes in one cycle.  The loop runs from the bank's
``rd_out`` through the walker's registered bank select (a 4:1 multiplexer),
the next-pointer choice (the next node, or the head of the ready slot), the
bank request decode, the arbitration and the address multiplexer to
``addr_in``.  The key compare sits one stage later and is outside the loop.
No compound gate banned by section 13 is used.

The budget of the loop is derived in the following table.  The macro figures
come from a typical-only view and carry the 10% derate, so the result is an
estimate.

.. table:: Chain-walk loop budget (est.)

   ==================================================  =========
   item                                                ps
   ==================================================  =========
   clock period                                        1250
   setup uncertainty                                   -40
   bank clock-to-output, 218 ps with 10% derate        -240
   bank setup, 50 ps with 10% derate                   -55
   clock skew between banks                            -30
   left for logic and wire                             885
   after 5% OCV on the data path (885 / 1.05)          843
   with 5% OCV on the unshared clock branches          about 830
   ==================================================  =========

About 830 ps holds about 14 levels of logic and at most 60 um of wire.  To
keep the wire short, the four banks form a 2 x 2 cluster around a walker
column of at most 30 um, oriented so that the ``addr_in`` groups face the
middle of the cluster (worst loop wire about 56 um, est.).  The next pointer
is placed on ``rd_out[63:52]``, the pins nearest ``addr_in``.

4. Top level
============

The top contains the following units, in data-flow order.

1. The probe ingress register at the west edge.
2. The dispatcher.  It gives each probe a 10-bit tag, deals probes
   round-robin over the enabled lanes and holds the load barrier.  At most
   1,024 tags are in flight.
3. The dispatch pipeline along the spine.
4. The steal arbiter and the 4 x 4 steal crossbar at the centre of the spine.
5. The result pipeline along the spine to the east band.
6. A result input FIFO of at least three entries per lane, whose free space
   drives ``res_ready``.  Three entries cover the two cycles by which the
   lane sees ``res_ready`` late and the result in the lane's output
   register.  Each register stage added on the result path or on
   ``res_ready`` adds one entry.
7. The write crossbar from four lanes to the eight reorder banks
   (bank = tag[2:0]), with rotating priority.  Each lane has the first place
   once in every four cycles, and the order in which the lanes take it is
   free.
8. The reorder buffer with retire and merge (section 7), and the result
   egress register at the east edge.
9. The register block and its clock-domain crossing, in the south of the
   east band.

The first load beat after probes waits until no tag is in flight, which
covers all pipeline stages and steals.  A load beat is taken only in a
cycle in which all four lanes take it, and disabled lanes receive it too.

Clearing a lane's enable stops new dispatches to that lane and its new steal
requests, and nothing else.  The lane finishes the probes in its queue, its
walks and a donation already on its way to it, and it may still donate work
to other lanes.  Probes accepted before the write is acknowledged may still
be dealt to it.  Every tag therefore retires, and the load barrier opens as
usual.

Register writes cross to ``core_clk`` by a toggle handshake with the data
held, and reads of core status use a snapshot handshake.  The ``ctl_*``
inputs of the lanes are static between handshakes.  In release 1.1 a
register write can also clear the counters (section 16).

5. Memories
===========

The memories are the kit's fakeram views behind the ``jpb_sram_*`` wrappers,
simulated with the project's own behavioural models because the kit ships
none that fits.  They are listed in the following table with the power that
the static IR analysis adds for each instance.

.. table:: Memories

   =================  ==================  ===============  ========  =====  ==========
   role               macro               size (um)        per lane  count  IR power
   =================  ==================  ===============  ========  =====  ==========
   probe queue        fakeram7_128x64     16.72 x 21.6     1         4      1.2 mW
   bucket directory   fakeram7_256x32     8.36 x 42.0      1         4      1.2 mW
   node bank          fakeram_256x64      16.72 x 42.0     4         16     2.0 mW
   reorder buffer     fakeregfile_128x64  8.36 x 33.6      top       8      2.0 mW
   =================  ==================  ===============  ========  =====  ==========

The macro area is 3,521 um2 per lane and 2,247 um2 at the top.  The macro
power for IR is 10.4 mW per lane and 16.0 mW at the top.  The views give a
clock-to-output of 218 ps and a setup of 50 ps at a typical corner only, so
timing through a macro carries the 10% derate and is an estimate.

6. Work stealing
================

6.1 Protocol
------------

A lane is idle when it is enabled, a walker is free, and its dispatch input,
queue, hash stages, directory stage and ready slot are empty.  It then pulses
``stl_req`` and reserves the free walker until a donation or a no-work reply
arrives.  The steal arbiter picks a victim other than the thief that
advertises work.  A ready-slot entry is preferred, from the lane with the
deepest queue, and a splittable chain is taken otherwise, with rotating
priority on ties.  The offer rules and the victim's choice are given in
Riobamba-JPB interface, section 7.3.

The offer rules carry margins.  A ready-slot entry is offered only with both
entries full, and a chain only with its walker at least four nodes before the
midpoint.  The margins keep the advertised work in place over the three
cycles from status to grant.  A split donation carries the tag, key, probe
row id, the mid-chain pointer as head and the remaining length, and a half
is never split again.  If nothing is left at grant time, the victim replies
no-work and the thief asks again.

A disabled lane is never idle, so it sends no request.  A request that it
sent before the enable fell is answered as usual, and the donation loads the
walker that it reserved.

6.2 Steal latency
-----------------

A steal must complete within eight cycles of the thief's request, without
contention.  The following table places each register of an uncontended
steal.  Cycle 0 is the cycle in which the thief's ``stl_req`` flop is set.

.. table:: Steal latency budget

   =====  ==========================================  ===================
   cycle  register                                    location
   =====  ==========================================  ===================
   0      thief's ``stl_req`` output flop             thief lane
   1      grant register of the steal arbiter         centre of the spine
   2      victim's ``stl_grant`` input flop           victim lane
   3      victim's donation register                  victim lane
   4      crossbar register                           centre of the spine
   5      thief's donation input flop                 thief lane
   6      first node read of the reserved walker      thief lane
   7, 8   spare, one repeater stage each way          spine
   =====  ==========================================  ===================

The two spare cycles are used only if the wires between a lane's steal pins
and the centre need a repeater stage.

7. Reorder buffer
=================

The reorder buffer holds 1,024 entries, one per tag, in eight 128 x 64
two-port banks.  Each entry has a write mask per field, and its layout is
given in the following table.

.. table:: Reorder buffer entry

   ====================  =======  ============  ===========  ============
   field                 bits     whole result  first half   second half
   ====================  =======  ============  ===========  ============
   probe row id          [19:0]   written       written      written
   first build row id    [39:20]  written       written      -
   first hit             [40]     written       written      -
   first epoch           [41]     written       written      -
   second build row id   [61:42]  written (0)   -            written
   second hit            [62]     written (0)   -            written
   second epoch          [63]     written       -            written
   ====================  =======  ============  ===========  ============

The halves of a split probe may arrive in either order.  Each half also
writes the probe row id, so an entry never shows the row id of the tag's
previous use.

The epoch is the wrap parity of the tag.  It is derived at the top from the
head pointer when a result is written.  Retire reads the head tag's entry in
each cycle, so reads rotate over the banks, and retires it when both epochs
equal the head's epoch.  The result is a hit if either half hit, with the
first half's build row id if it hit and the second half's otherwise, which is
the first match in chain order.  A split entry waits for both halves, so no
late half can land in a reused tag.  A read and a write of one address in one
cycle return the old word, and retire tries the same tag in the next cycle.
A result written while retire waits on its tag is therefore retired in the
cycle after its write, in every bank.

After a core reset, the stale epoch is written into all 1,024 entries, eight
banks in parallel, in 128 cycles.  ``s_probe_tready`` stays 0 until the clear
has finished.

8. Floorplan
============

8.1 Partition outline
---------------------

The lane is a rectangle of 1.2:1 at 52% starting utilization.  Utilization is
the area of the standard cells (scan flops included) and the macros over the
core area.  The outline follows from the cell area of the first synthesis:

   core area = (cell area + 3,521 um2) / 0.52,
   width = sqrt(1.2 x core area), height = width / 1.2.

The cell area is measured at the first synthesis and entered in section 15.
The plan takes 6,200 um2 of cells and macros (est.), which gives a core area
of 11,900 um2 and an outline of 120 x 100 um (est.).

The lane's pins are on its south edge in its own frame, ordered west to east
by interface: ``dsp_*``, ``ctl_*`` and ``sts_*``, ``stl_*``, ``res_*``.  The
bank cluster of section 3.3 is placed on the north side, the queue and
directory near the dispatch pins, and the hash, steal and result logic
between them and the south edge.

8.2 Top outline and keep-out
----------------------------

The top is a 2 x 2 array of lanes around a horizontal spine.  The north lanes
are placed R0 and the south lanes MX, so the pins of all four lanes face the
spine in the same west-to-east order as the data.  The height is two lanes
and the spine, 2 x 100 + 30 = 230 um.  The width is the west band, two
lanes, the channel and the east band, W = 20 + 2 x 120 + 10 + E.

The keep-out for the engine's process monitor and fuse bank is the north-east
corner, W/5 by H/5.  It must lie inside the east band, so E >= W/5, which
gives E >= 67.5 um.  With E = 70 um, the top is 340 x 230 um (est.) and the
keep-out is 68 x 46 um at x 272 to 340 and y 184 to 230.  The centre of the
lane array is at x 145, 25 um west of the die's centre.  The keep-out holds
no cells or macros, and no routing, rails or straps below M5.

8.3 Regions
-----------

The regions of the top are listed in the following table (est., from the
planned lane outline).

.. table:: Top regions

   ===========  ==========  ==============  ==================================================
   region       x (um)      y (um)          contents
   ===========  ==========  ==============  ==================================================
   west band    0-20        0-230           probe pins, ingress register, dispatcher
   SW, NW lane  20-140      0-100, 130-230  ``u_lane2`` (MX), ``u_lane0`` (R0)
   SE, NE lane  150-270     0-100, 130-230  ``u_lane3`` (MX), ``u_lane1`` (R0)
   channel      140-150     0-100, 130-230  core_clk trunk (south), power straps
   spine        20-270      100-130         dispatch and result pipelines, steal arbiter
                                            and crossbar at x 145
   east band    270-340     0-184           write crossbar, reorder buffer in two columns
                                            of four macros, retire, result pins, register
                                            block and reset synchronisers (south)
   keep-out     272-340     184-230         empty below M5
   ===========  ==========  ==============  ==================================================

8.4 Spine and channel
---------------------

Above the lanes the top can route only north-south on M7, so all
east-west wires of the top run in the spine or the bands.  The busiest cut of
the spine lies beside the steal crossbar.  It carries the steal and status
buses of the two lanes on one side (2 x 209 bits), the dispatch buses of the
two far lanes (2 x 78), the result buses of the two near lanes (2 x 55) and
their control inputs (2 x 20), about 720 nets in all.  A 30 um spine has 833
M2, 625 M4 and 468 M6 tracks.  With half of M2 left to cell pins and rails and
a fifth of M6 to straps, about 1,410 tracks remain, so the cut is about 51%
full (est.).  The reorder buffer is kept out of the spine because its eight
33.6 um macros would leave only about 8 um of M2 and M4 there.

No lane pin faces the 10 um channel between the lane columns, so it carries
only the core_clk trunk and the top's straps.  It is under the 12 um limit
on channels.  The spine is the top's own logic region and is not a channel.

9. Timing budgets
=================

9.1 Top ports
-------------

The port budgets are given in the following table.  They count from the
mean clock arrival at the port registers, so clock insertion delay does not
reduce them, and the port registers at the west and east edges are placed
within the skew window of that mean.

.. table:: Port budgets

   =================  ========  ==============================  ==============================
   interface          clock     input delay                     output delay
   =================  ========  ==============================  ==============================
   probe stream       core_clk  560 ps                          690 ps (``s_probe_tready``)
   result stream      core_clk  560 ps (``m_result_tready``)    690 ps
   register port      cfg_clk   5 ns                            5 ns
   scan (shift)       either    5 ns                            5 ns
   scan (func)        core_clk  250 ps                          690 ps
   =================  ========  ==============================  ==============================

Minimum input and output delays are 0.  In ``shift``, the scan ports are
timed against the 10 ns clock of their chain's domain.  In ``func``,
``scan_en`` is held at 0, and each ``scan_out`` carries the output delay of
its domain (690 ps on the core_clk chains, 5 ns on the cfg_clk chain).  A
core_clk ``scan_in`` then reaches only scan-mux inputs that are not
selected, and the tester holds it through capture, so its input delay in
``func`` is 250 ps.  That keeps its wires to the lanes timed at speed.  Each
input, the clocks included, is driven by a BUFx4_ASAP7_75t_R, and each
output drives 4 fF.  A stream input therefore has 1250 - 560 - 40 = 650 ps
to its register, setup included, and a stream output has 520 ps from its
register to the pin.

9.2 Lane boundary
-----------------

Inside the lane, at most 25% of the period (312 ps) lies on each side of a
port flop.  The lane's SDC sets an input and output delay of
0.75 x 1250 - 40 = 897.5 ps on all signal ports, which is the 898 ps that
the top keeps for the wire and logic between a lane pin and a top register.  Flat timing across both levels
is checked by the project's own script (section 14.5).

9.3 Lane timing view
--------------------

The top is built and signed off with the lane's Liberty view at each
corner.  OpenROAD's model writer takes every port at an ideal edge and
leaves out the 5% derates, so its checks were up to 25 ps optimistic
against flat timing.  In top-route-7 the path from
``u_reg_core.ctl_enable[1]`` to ``u_lane1/ctl_enable_q`` read +21.6 ps at
the top and -3.7 ps flat.  Of the 25 ps, about 19 ps are the derates on
the 180 ps from the pin to the flop and on the 220 ps of the lane's clock
tree, and the rest is the transition at the pin (43 ps of data and 32 ps
of clock there, against 0 ps in the model).

The view's boundary arcs are therefore timed again in the lane's own
database, with its parasitics and constraints, and replace the model's:

* Each setup and hold check is a table over the data transition at the
  pin (5, 40, 80, 160 and 320 ps) and the clock transition at
  ``core_clk`` (5, 30, 60 and 120 ps).  Setup takes the late data and the
  early clock, and hold the early data and the late clock, with the 5%
  derates of the lane's constraints.
* Each clock-to-output arc is a table over the clock transition and the
  load.  It is timed without derates, because the top derates the lane's
  arcs as it derates its own cells.  The slow and typical views carry the
  late arrival and the fast view, which the top reads for hold, the early
  one.

The model's output transitions and its clock tree arcs are kept.  On the
top-route-7 database the tables left each port group between 1.4 ps below
and 2.3 ps above its flat slack, from the interpolation and from the top's
wire into the lane pin, which the tables take as an ideal source.  Every
check of the view therefore carries 3 ps more, and every clock-to-output
delay 3 ps more in the slow and typical views and 3 ps less in the fast
one.  The project's flat timing script compares the worst slack of each
lane port group through the view with the same group flat, setup at SS and
hold at FF in both modes, and fails where the view reads above flat.

9.4 Hold target of top input paths
----------------------------------

Flat timing counts the top's port budgets from the register nearest the
mean ``core_clk`` arrival over every register of the design, the lanes'
included.  The top's own timing counts them from the register nearest the
mean of its own registers.  The lanes' registers are clocked earlier than
the top's, whose tree is delayed to meet the lanes' insertion, so the flat
reference is earlier.  A path from a top input port then shows less hold
slack flat than at the top, by the difference between the two references
at FF:

   offset = arrival(top reference register) - mean(top and lane registers)

The top's route stage computes the offset at FF from the top's registers,
the clock arrival at each lane's ``core_clk`` pin and the lane's register
count and mean latency, which the lane's view step writes.  Every endpoint
is brought to 15 ps of hold at FF, and an endpoint reached from an input
port to 15 ps plus the offset.  Both slacks already carry the 8 ps hold
uncertainty, so a port path at its target shows 15 ps of hold in flat
timing, nearly twice the uncertainty.  On the top-route-7 database the
offset is 35.9 ps at FF: a top reference at 308.9 ps against a mean of
273.0 ps over 12,624 registers (3,088 in the top and 2,384 in each lane,
whose mean latency from its pin is 129.3 ps).

9.5 Setup target of top output paths
------------------------------------

The same two references set the setup of a path into a top output port
that ``core_clk`` times, the other way round: the port's required time
counts from the reference register, so the earlier flat reference leaves
such a path less setup slack flat than at the top, by the offset at SS.
In top-route-10 the path from a walker register of ``u_lane3`` to
``scan_out[23]`` read +37.5 ps in the top's sign-off and +0.5 ps flat,
with the same arrival at the port within 3 ps and references of 537.4 ps
and 497.8 ps of clock network delay.  The top's ECO stage therefore
computes the offset at SS as in section 9.4, from the lane's register
count and mean latency at SS, and brings every ``core_clk`` output port
to 10 ps of setup plus the offset, by threshold swaps of the cells on its
path between the lane pin or launching register and the port.  The ECO
reads its parasitics before the constraints, as sign-off does, so that
the budgets count from the register that sign-off takes as the
reference; read the other way round, the reference is chosen on the
unextracted wires, and ``scan_out[23]`` read 49.4 ps in the ECO against
37.5 ps in sign-off.  A port path at its target shows about 10 ps of
setup in flat timing; on top-route-10's routed database the ECO swapped
three buffers on the path to ``scan_out[23]`` (38.5 ps to 59.2 ps in the
ECO), and flat timing of that netlist read +21.3 ps there.  Input
ports gain setup flat and output ports hold, so neither needs a target of
its own.

10. Power
=========

10.1 Grid
---------

The partition grid has M1 and M2 rails, M5 and M6 straps and its supply pins
on M6.  Macro straps are on M5.  The top grid has rails and M5 and M6 straps
in the top's own regions, M7 straps landing on the lanes' M6 pins, and an M8
and M9 mesh.  No rail or strap below M5 enters the keep-out.

10.2 Static IR drop
-------------------

The static drop limit is 3% of the supply on each rail.  Because the drops of
the two levels add, it is shared out as 1.0% in the partition and 2.0% at the
top (7 mV and 14 mV of the typical corner's 0.70 V).  The analysis adds the
macro power of section 5 to the power of the workload run.

The M9 mesh is fed from a bump array.  VDD and VSS bumps are each on a 50 um
square grid, the two grids offset by 25 um in x and y.  Each bump is given to
sign-off as feed points on the M9 straps under a 16 um pad.  The pitch is an
assumption to be confirmed by the top's IR analysis.

11. Clock tree
==============

core_clk enters on the south edge at x 145.  It rises through the channel
between the south lanes to a trunk at the centre of the spine, which feeds
the four lane clock pins, the reorder buffer and the top's registers.  The
top's registers are balanced to the lanes' pin arrival plus their insertion
delay.  SRAM clock pins hang on the register tree, not on a separate macro
tree.  cfg_clk enters on the south edge of the east band and reaches only
the register block and its synchronisers.

The tree builder puts clock gates and hard macros on a tree of their own.
The lanes stay on it, and their Liberty views give the builder their
insertion delay, so the top's registers are balanced to the lanes' pin
arrival plus that delay.  The SRAMs are taken off before the build.  Each
then gets a BUFx12 at its clock pin, driven from the input net of the
nearest ungated register leaf, so that it is clocked with the registers
around it.  A SRAM on a leaf's own net was measured about 100 ps late,
because its 25 fF pin and wire slow that leaf.

12. Scan and clock gating
=========================

The design has full scan.  All flops except the first stage of each
synchroniser (the four reset synchronisers and the request and acknowledge
synchronisers of the register handshake) are scan flops, so that nothing
but the crossing reaches a first stage.  Flops are swapped to SDFH cells before global
placement, so utilization counts them, and chains are stitched by location
after placement.  Each chain holds one clock domain and at most about 600
flops.  There are 32 chains, shifted at 100 MHz.  Each lane has six chains on
its own ``scan_in`` and ``scan_out``, and the top adds seven on core_clk and
one on cfg_clk, assigned as in Riobamba-JPB interface, section 1.  The scan
ports are tied low in the RTL and listed as inserted for equivalence.

Clock gates are ICG cells behind ``jpb_clock_gate``.  They are placed on
each register group with an enable (walker state, queue and ready
registers, reorder staging, register block).  The enable is ORed with the
domain's reset, and ``scan_en`` drives the test enable.  The data registers
behind a gate have no meaning while their valid bit is 0, so a gate that
stays open changes power and nothing else.

13. Approved cells
==================

The approved list is derived at build time from the installed RVT, LVT and
SLVT libraries.  It drops all xp33 cells, all AND-OR and OR-AND cells with
three or more input groups (AO211, AO221, AO222, AO3xx, AOI211 and the like,
A2O1A1I, A2O1A1O1I, O2A1O1I), and all SLVT flops, latches and clock gates.
All netlists from synthesis to the last ECO use only listed cells, hold and
clock buffers included.  Flops and clock buffers are LVT or RVT.  SLVT cells
are at most 32% of the cells at each level.  A record of banned and SLVT
counts is kept for each level.

14. Verification
================

14.1 Testbench
--------------

The self-checking testbench drives the top's ports and checks each result
against its own copy of the table, which must agree with the reference model
on all case files.  The lane is tested where it stands.  The runs
are listed in the following table.

.. table:: Testbench runs

   ==================  ========================================================================
   run                 content
   ==================  ========================================================================
   +test=workload      100,352 probes on the workload table, figures for throughput and power
   +test=directed      probes before any load, hits, misses, empty buckets, length-1 chains,
                       back-to-back hits and matches on a chain's last node
   +test=split         long chains with idle lanes, so chains split, and tag reuse, then lone
                       splits whose latency must not depend on the bank of the second half,
                       splits at the single offer cycle of 10-node walks, and donations to a
                       thief that is walking in the bank of the donated head
   +test=steal_queue   queued-work steals at queue thresholds 8, 0 and 255
   +test=rob_conflict  result back-pressure while results meet on reorder banks, lone probes
                       through one lane, whose latency must not depend on the reorder bank
   +test=reload        table reload right behind the last probe, with and without a steal
   +test=tag_wrap      1,024 probes in flight and tag reuse
   +test=lanes         lane enables changed under traffic, lane 2 disabled with a deep queue and
                       while it steals, a load beat behind that traffic, then every lane disabled,
                       and each lane alone with 32 walks in one node bank (bank rotation)
   +test=core_reset    core reset alone in mid-traffic, access in the first cycle after, sweep
   +test=cfg_reset     cfg reset alone in mid-traffic and during register accesses, sweep
   +test=both_resets   both resets from a random state, core reset in each cycle of a crossing,
                       sweep
   +test=registers     every register, requests back to back, reserved addresses, thresholds and
                       counters
   +test=clear         release 1.1: counter clears in mid-traffic with all five counters moving,
                       events of every kind in the clear's core cycle and the one before, a read
                       behind each ack, bit 0 clear, clears back to back and next to other
                       writes, each reset alone in every cycle of a clear's handshake and a
                       clear in the first cycle after each reset, counts against the reference
                       model
   ==================  ========================================================================

Every reset after power-on lasts exactly the minimum of 40 ns, and both of
its edges are kept at least 50 ps clear of every clock edge.  In the sweep
of the three reset runs, 16 resets start at points spread evenly over the
cfg_clk period.  After each, a probe waits from the first ``core_clk``
cycle, a ``LANE_ENABLE`` read waits from within the reset or from its
release, and the lane idle bits in ``STATUS`` must then equal the enables
that the core should hold (the written value after a core reset alone, 0xF
after a cfg reset).  Outside the workload run, ``cfg_clk`` runs 0.16% slow,
so that its phase drifts against ``core_clk``.

The assertions in the RTL check the eight-cycle bound on each donation,
that every steal request is answered within eight cycles whether or not the
lane is still enabled, and the protocol invariants of the top's units.  They
start once the synchronised reset has been held for four cycles, because
gate-level runs start every flop at random.

14.2 Throughput
---------------

The workload table has a mean walk of four nodes, with one probe in twenty on
a 32-node chain.  The workload run sends its pool of 2,048 probes 49 times
(100,352 probes), with the source never idle and the sink always ready.  The
1,024 tags in flight can absorb a shortfall of the lanes for thousands of
cycles, so the accepted rate alone could read 1.0 on a short run with lanes
at 0.9 probes per cycle.  The run is therefore long against that storage,
and the results are measured as well.  The result window runs from the cycle
in which the result of the first tenth of the probes leaves to the
acceptance of the last probe.  The run prints the figures in the following
table.

.. table:: Workload figures and rules

   ==================  ========================================================  ==============
   figure              definition                                                rule
   ==================  ========================================================  ==============
   probes_per_cycle    accepted probes over the cycles from the first to the     at least 1.0
                       last accepted probe
   result_rate         results sent over the cycles of the result window         at least 0.999
   backlog_growth      mean probes in flight over the last tenth of the result   at most 16
                       window, less the mean over its first tenth
   in_flight_peak      most probes in flight in the result window                reported
   mean_walk           node reads per probe, from the counters                   reported
   steals              donations, from the counters                              reported
   ==================  ========================================================  ==============

The backlog rule is the tighter of the two on the results.  The two tenths
are about 81,000 cycles apart, so a shortfall of 0.02% in the lanes would
grow the backlog by 16 probes between them.  In Verilator the run takes
about 3 s on the RTL and about 6 s with the four lanes as synthesised
netlists.

14.3 Protocol models
--------------------

The steal and reorder protocol is model-checked in Murphi before its RTL.  One
model covers the messages (request, grant, donation, no-work, result halves,
retire) with three lanes and four tags.  A second follows the retire and
split pipeline cycle by cycle.  The models are run by ``make model`` outside
CI, and each counterexample becomes a testbench case.  Their scope and
results are given in Riobamba-JPB protocol models.  A finding that changes
this specification is entered in the section that it changes, and none has
been entered yet.

14.4 Sign-off
-------------

Sign-off runs the installed ``signoff`` command on the lane and then on the
top, whose run requires the lane's pass on the same GDS and RTL.  The
locked limits hold the targets of this specification.  The testbench must
catch 26 of 30 mutants over all modules and 14 of 20 in control logic, and
all runs together must cover 90% of the RTL's lines and branches from RTL
freeze on.  All runs must also pass on the synthesised and final netlists.

14.5 Project scripts
--------------------

The project's own scripts cover what ``signoff`` does not measure:

* a scan shift simulation through each chain
* a four-state simulation (Icarus) in which no control output is unknown
  after reset
* flat timing across the hierarchy, with both netlists and their
  parasitics, and each lane port group compared with the lane's view
  (section 9.3).  OpenSTA passes no clock edge through an ICG whose test
  enable is held at 1, so in shift every gated register would go untimed.
  The script reads run-time copies of the kit's sequential libraries
  without the condition on the ICG clock arc.
* the floorplan and scan targets (utilization, keep-out, pin sides, macro
  orientation, chains, routing layers), checked in CI on the placed design
* the approved cell list and the banned and SLVT counts at each level
* a proof (SymbiYosys, k-induction) that a walker reserved for a steal is
  idle and that no walking walker has the last read of its walk in flight,
  with the lane's macros read as free inputs; outside CI
* a proof (SymbiYosys, k-induction) that losing the reset of the lane's
  ``res_valid`` changes no output of the top, because the one cycle in
  which it shows falls inside the top's reset for every reset of the length
  in section 2.2; outside CI

15. Measured results
====================

The figures in this section are filled from the runs named in the table.
A figure that has not been measured yet is marked not run.  The whole lane
passes setup and hold in both modes at every corner in lane-route-5 (and
lane-route-4), so the chain-walk loop is met there; its own margin is not reported separately.
The lane's IR figure is sign-off's, on the workload's activity at TT. All
power and IR figures rest on the SRAMs' typical-only views and are
estimates.

.. table:: Measured results

   =============================  ================  ============  ===========================
   figure                         plan              measured      run
   =============================  ================  ============  ===========================
   lane cell area                 2,680 um2 (est.)  1,863 um2     lane-route-5 sign-off
   lane outline                   120 x 100 um      108 x 91 um   lane-route-2
   lane utilization at placement  52%               52%           lane-route-2 floorplan
   top outline                    340 x 230 um      311 x 212 um  top-route-1
   chain-walk loop slack          0 ps or more      met           lane sign-off, lane-route-5
   spine congestion               about 51%         18% (M2)      top-route-1 global route
   probes per cycle               1.0 or more       1.0000        +test=workload, RTL
   results per cycle              0.999 or more     1.00000       +test=workload, RTL
   backlog growth                 16 at most        0.00          +test=workload, RTL
   top setup, SS                  0 ps or more      +13.9 ps      top-route-12 sign-off
   top hold, FF                   0 ps or more      +15.0 ps      top-route-12 sign-off
   flat setup, SS                 0 ps or more      +21.3 ps      top-route-12 flat timing
   flat hold, FF                  0 ps or more      +4.9 ps       top-route-12 flat timing
   SLVT share, lane and top       32% at most       6.9%, 5.0%    top-route-12 (both levels)
   static IR drop, lane           1.0%              0.27%         lane-route-5 sign-off
   static IR drop, top            2.0%              1.46%         top-route-12 sign-off
   =============================  ================  ============  ===========================

16. ECO 1 (release 1.1)
=======================

Release 1.1 adds the register COUNTER_CLEAR, through which software restarts
the five counters without a core reset, which would also drop the loaded
table.  The register is given in Riobamba-JPB interface, section 4.2.  It is
made as a functional ECO on the routed top of release 1.0, and the lane, its
database and its views are those of release 1.0.  The sources of release 1.0
stay as they are, and the changes to the RTL, the reference model, the
testbench and the constraints are applied to a copy.

16.1 Logic
----------

A write of COUNTER_CLEAR starts a register transfer like the other writes.
The cfg side holds one more flop, ``u_reg_cfg.clear_request``.  It is loaded
in every IDLE cycle of the request sequence, and set only for a
COUNTER_CLEAR write with bit 0 set, so every transfer starts with the value
for that transfer and holds it to the end.  Either reset clears it, so the
register copy after a reset never clears the counters.

In the core domain the clear is ``capture && clear_request``, which is 1
only in the capture cycle C of a clearing transfer.  It is ORed into the synchronous reset
of the five counters and of the registered per-cycle sums ``steals_q``,
``noworks_q`` and ``node_reads_q``, and into the enables of the five counter
clock gates.  The sums are cleared as well because during C they hold the
events of C-1, and at its end they take in those of C.  With both cleared,
every counter holds exactly the events from C+1 on.  The core reset net
also resets every other unit of the top and the lanes, so the clear cannot
be added on that net.  It is gated into the reset term of each of the 171
register bits (160 counter bits and 11 sum bits) instead.  The edit adds
213 cells: the flop, 22 cells of decode and next state on the cfg side, and
on the core side the capture and clear gates, 11 buffers, the 171 bit gates
and five enable gates.

16.2 Crossing
-------------

``clear_request`` is held data under the existing toggle of the register
crossing, in the same way as the register values.  It changes only while no
transfer is in flight or in the cfg cycle that starts one, and it is held
from then until the handshake has finished.  The core samples it only in the
capture cycle, two synchroniser stages after the toggle, so it needs no
synchroniser of its own.

The ECO's copies of the two mode SDC files add the counters, the sums and
the enables of the five counter clock gates to the endpoints of the cfg_clk
to core_clk exception of release 1.0, with the same bound of one
``core_clk`` period without clock latency, no hold check and the same
reason.  Without them the path from ``clear_request`` to the gate enables
would be timed as a synchronous path between the two clocks.  The SDC files
of release 1.0 are not changed.

16.3 Scan
---------

The added flop is a scan flop on the cfg_clk chain (chain 31), which holds
89 flops in release 1.0 and 90 after ECO 1.  Every SDFH flop inverts, so the
chain's inversion can change.  Its length and inversion are given by the
chain description of the ECO's netlist (Riobamba-JPB integration notes,
section 8.1).  No flop is added on ``core_clk``.

16.4 Implementation and sign-off
--------------------------------

The ECO places its new cells near their loads and leaves every cell of
release 1.0 in place, hold cells included.  A trial with one buffer on the
routed top of release 1.0 routed only the two changed nets again, but on
the full edit that method stopped on a pin without access point, and
routing the nets around the new cells as well left three shorts.  The ECO
therefore routes every signal net again from its kept global-route guides,
and then puts a delay cell on each endpoint under 15 ps of hold, as the
release's route stage does (Riobamba-JPB route record of ECO 1).  The result is signed off as the level ``jpb_eco1``
with the limits of the top.  Its frozen set keeps the ports and pins with
their order, the outline, the placement and the clock tree of release 1.0,
with the added scan flop as the only exception, and its goals bound the
cells added, moved and removed.  The final netlist must be equivalent to
the patched RTL synthesised again.  ``make signoff`` signs off ``jpb_lane``,
``jpb`` of release 1.0 and ``jpb_eco1``, and runs the project's scripts on
both tops.  The results are given in the route record of ECO 1.
