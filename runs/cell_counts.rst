=======================================
First synthesis: cell counts and recipe
=======================================

1. Cell counts
==============

The lane was synthesised alone for each accepted walker count, and the top
once with the lane as a black box.  The top instantiates the lane without a
parameter, so its own count does not depend on WALKERS.  Counts are standard
cells as counted by ``flow/cells/cell_record.py``, without the 32 macros, and
before the scan swap, clock tree and repair, which add buffers.

The lane runs were ``make synth-lane WALKERS=N
LANE_NETLIST=build/synth/walkers-N/jpb_lane.v`` and the top run was ``make
synth-top``, all with the recipe of section 2 on the same RTL.  The following
table gives the counts against the planned 112,000 placed cells.

.. table:: Synthesised cells by walker count

   =======  ==========  =========  ======================  ============  ==========
   WALKERS  lane cells  top cells  total, 4 x lane + top   share of plan  lane SLVT
   =======  ==========  =========  ======================  ============  ==========
   2        7,160       12,047     40,687                  36%           10.0%
   3        8,962       12,047     47,895                  43%           11.3%
   4        10,645      12,047     54,627                  49%           12.0%
   =======  ==========  =========  ======================  ============  ==========

Each walker adds about 1,740 cells to a lane.  WALKERS = 4, now the RTL's
default, comes nearest to
the plan and still reaches less than half of it.  The lane is at 30 to 44%
of its planned 24,000 cells and the top at 75% of its planned 16,000.  No
count contains a cell outside the approved list.

2. Recipe
=========

Synthesis maps flops to DFFHQNx1 and clock gates to ICGx2, both LVT, and
hands the logic to ABC with a delay target on the approved LVT, RVT and SLVT
cells at SS.  Timing was measured before placement with OpenSTA on each
netlist: SS libraries, ideal clocks, no wire load, and the functional SDC
with its 5% derates and 10% on the macros.  The lane's figure is the worst
register-to-register or macro path, because its port paths only hold
clock-to-output against the port budget.  The following table compares the
recipes that were tried with WALKERS = 2.

.. table:: Recipes before placement

   ===================  ==========  ===============  =========  ==============
   ABC target, Vt       lane SLVT   lane worst path  top SLVT   top worst path
   ===================  ==========  ===============  =========  ==============
   1000 ps, L R SL      8.6%        +261 ps          5.6%       -50 ps
   600 ps, L R SL       10.0%       +382 ps          12.1%      +27 ps
   600 ps, L R          0%          +408 ps          0%         -80 ps
   400 ps, L            -           -                0%         -424 ps
   ===================  ==========  ===============  =========  ==============

Targets of 400 and 250 ps gave the same worst paths as 600 ps on both
levels, with slightly more SLVT, so 600 ps with all three thresholds is the
recipe (``ABC_DELAY_PS`` and ``ABC_VT``
in ``flow/synth.mk``).  The cell count moved by less than 0.1% between
recipes.

The top's worst path runs from a reorder-buffer macro's read data through
the retire decision to the head pointer and the macros' read address, in
one cycle.  ABC sees neither the macro's 240 ps clock-to-output nor the load
of eight read-address pins, so it leaves a NOR2xp67 driving them (415 ps).
Placement repair is expected to buffer that net.  The figures rest on the
typical-only macro views and are estimates.

3. Not run
==========

No placed timing was run here, so whether the recipe gives placed slack near
zero is not yet known.  Hold was not judged, since the clocks are ideal.  The
WALKERS = 3 and 4 lanes were timed before placement only, at +427 ps and
+393 ps on their worst internal paths.
