=================================
Testbench mutants at both levels
=================================

The sign-off command draws 30 mutants over all modules and 20 in control
logic from each level's RTL, and runs the twelve testbench runs against each
of them. The specification's bars are 26 of 30 and 14 of 20. The lane's
mutants are simulated in all four lane instances of the top's testbench.
The draw of top-route-7's sign-off left four survivors: top #8 (bank 0
arbiter of lane 2, walker 3 always behind walker 0), top #29 (read clock of
reorder bank 1 inverted), lane #10 (walker 0 blocked by its own donated
first read in node bank 3) and lane #102 (bank 0 arbiter held at its reset
order). Each breaks a rule that the specification states, so none of them
is a free choice, and each is now caught by a check of the testbench.

1. Testbench checks
===================

The testbench sees only the ports, so the three new checks judge result
timing. They are listed in the following table. The rules come from
Riobamba-JPB specification, sections 3.1, 6.2 and 7, and Riobamba-JPB
interface, section 7.3.

.. table:: Timing checks of the testbench

   =============  ============  ==============================================================
   check          run           rule
   =============  ============  ==============================================================
   bank rotation  lanes         Each lane alone takes 32 walks of a 16-node chain in one node
                                bank, for every lane and bank.  A walker is passed over at most
                                three times, so results leave at most 4 x 16 + 32 = 96 cycles
                                apart.  The RTL gives 61.
   lone latency   rob_conflict  24 lone probes through lane 0.  A tag written while retire
                                waits on it retires in the next cycle in every bank, so every
                                lone result takes the same time (36 cycles).
   steal by bank  split         Lone probes on 24-node chains whose second half lies in node
                                bank 0 to 3, with lanes 0 and 1 and then lanes 2 and 3
                                enabled, after idle gaps of 0 to 7 cycles.  An uncontended
                                steal completes six cycles after the request whatever bank
                                holds the donated head, so the time must not depend on the
                                bank.  It depends only on the gap and on which lane is the
                                victim.
   =============  ============  ==============================================================

The lanes, rob_conflict and split runs also passed with Verilator seeds 2
to 6, on a form of the testbench that differs only in message text. All
twelve runs together took 11.6 s in the top's bench check of the default
draw, against 10.0 s in top-route-7's sign-off.

Each new check was seen to fail on its mutant. The failing lines below are
from the sign-off runs of section 2 (``mutants/runs/NUMBER.log``).

.. table:: First failing line of each answered survivor

   ================  ============  ==============================================================
   mutant            run           line
   ================  ============  ==============================================================
   top #8            lanes         lane 2 alone, 32 walks in node bank 0: results 646 cycles
                                   apart, limit 96
   top #29           rob_conflict  lone probe 2106 since core reset: result 35 cycles after the
                                   probe, the first took 36 (each probe whose tag selects bank 1)
   lane #10          split         lanes 3, gap 0, turn 0: second half in node bank 3 took 44
                                   cycles, in bank 0 43
   lane #102         lanes         lane 0 alone, 32 walks in node bank 0: results 464 cycles
                                   apart, limit 96 (and in each other lane)
   lane #4 (seed 2)  lanes         lane 0 alone, 32 walks in node bank 2: results 617 cycles
                                   apart, limit 96 (and in each other lane)
   ================  ============  ==============================================================

2. Results
==========

Both levels were run with the default draw and with ``--seed 2`` on commit
c68d4e9. The figures are given in the following table, with the draw of
top-route-7's sign-off (default seed) and a run of ``--seed 2`` on the
testbench before the checks (commit 2d9c622) for comparison.

.. table:: Mutants caught

   =====  =======  ========================  ===============  ===============  ==========
   level  seed     testbench                 all (of 30)      control (of 20)  survivors
   =====  =======  ========================  ===============  ===============  ==========
   top    default  before (top-route-7)      28               20               2
   top    default  with the checks, c68d4e9  30               20               0
   top    2        before, 2d9c622           29               17               4
   top    2        with the checks, c68d4e9  29               17               4
   lane   default  before (top-route-7)      29               19               2
   lane   default  with the checks, c68d4e9  30               20               0
   lane   2        before, 2d9c622           26               17               7
   lane   2        with the checks, c68d4e9  27               17               6
   =====  =======  ========================  ===============  ===============  ==========

The survivors of ``--seed 2`` with the checks are listed below with what
each changes, read from the RTL. Two change only what the specification
leaves free, and the specification now says so (sections 4 and 12). The
rest are open, because no run makes their case yet or because their case
reads as unreachable without a proof.

* Top #11, ``rtl/top/jpb_result_stage.sv:38``, ``!rst_n`` stuck at 1 in the
  clock gate enable of result stage 1.  The gate stays open.  The data
  registers behind it are used only with their valid bit, so the gate
  changes power alone.  Free, kept as a survivor.
* Top #110, ``rtl/top/jpb_rob_write.sv:103``, ``lane_priority[0]``
  inverted.  The write crossbar's first place goes to lanes 1, 0, 3, 2
  instead of 0, 1, 2, 3.  Each lane is still first once in every four
  cycles, and the order is free.  Kept as a survivor.
* Top #90 and #101, ``rtl/lane/jpb_lane_walker.sv:160``,
  ``before_middle == 1`` stuck at 0 (``u_lane1`` walker 2) and its constant
  inverted (``u_lane3`` walker 0).  A split grant that finds its walker one
  read before the midpoint no longer ends the first half, and the walker
  reads on past the chain's length.  No run makes a split in the last cycle
  of an offer.  A form of the split check with 8-node chains, tried on the
  RTL and on these two mutants, made no split there either and was not
  kept.  Open.
* Lane #0, ``rtl/lane/jpb_lane_walker.sv:352``, ``first_bank`` of walker 1
  stuck at 0.  The first read of donated work in walker 1 is not given its
  bank, so another walker of the thief can delay it.  The interface
  description requires that read in the load cycle (section 7.3), but the
  lone splits of the split run leave the thief no other walk.  Open.
* Lane #15, ``rtl/lane/jpb_lane_walker.sv:357``, ``active`` stuck at 0 in
  the offer of walker 1.  A long walk on walker 1 is never offered for a
  split.  Results stay right and only the steals change, against the offer
  rule of the interface description (section 7.3).  Open.
* Lane #17, ``rtl/lane/jpb_lane_walker.sv:265``, ``~read_last`` stuck at 1
  in ``compare_half``.  A split that met a walk's last read would label that
  read a first half.  The victim splits only a walk that has not read its
  midpoint node, so the case reads as unreachable.  Not proved, open.
* Lane #96 and #99, ``rtl/lane/jpb_lane_walker.sv:109``,
  ``read_valid & read_last`` stuck at 0 in ``stop`` (walkers 3 and 1).  A
  match would also stop a walker whose previous probe's last read is in
  flight.  The walker is not active in that cycle, so the case reads as
  unreachable.  Not proved, open.
* Lane #105, ``rtl/lane/jpb_lane_result.sv:143``, the reset of
  ``res_valid`` lost.  ``res_valid`` is loaded from the result grant in every
  cycle, and the walkers' result stores are cleared in the first cycle of a
  lane reset, so it is 0 before the top leaves its own reset.  Reads as
  without effect at the ports.  Not proved, open.

3. Commands
===========

Each command ran from the project's root, at most two side by side, with
``OUT`` a build folder outside the checkout.

.. code-block:: text

   signoff run signoff/jpb.toml --only bench,mutants -j 4 --out OUT/jpb-mut-s1
   signoff run signoff/jpb_lane.toml --only bench,mutants -j 4 --out OUT/lane-mut-s1
   signoff run signoff/jpb.toml --only bench,mutants -j 4 --seed 2 --out OUT/jpb-mut-s2
   signoff run signoff/jpb_lane.toml --only bench,mutants -j 4 --seed 2 --out OUT/lane-mut-s2
   signoff run signoff/jpb.toml --only bench,coverage -j 4 --out OUT/jpb-cov
   signoff run signoff/jpb_lane.toml --only bench,coverage -j 4 --out OUT/lane-cov

Both levels' bench and coverage checks passed at the end on commit c68d4e9.
The top covers 100% of 732 lines and 301 branches, and the lane 100% of
304 lines and 129 branches.  All twelve runs passed in every run above.

4. Not run
==========

Only the bench, mutants and coverage checks were run. Gate-level simulation
of the new runs on the synthesised and final netlists (gatesim) was not
run, so the new checks have not yet been seen on a netlist. No other check
of either level was run on commit c68d4e9.
