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

The draw of ``--seed 2`` then left eight survivors that were not free
choices. Two further checks of ``+test=split`` catch four of them (top #90
and #101, lane #0 and #15). A proof shows that three more (lane #17, #96 and
#99) change no signal of the lane, although the sign-off command still
counts them. Lane #105 shows only at a lane pin that the testbench cannot
see, and a second proof shows that it changes no output of the top. The
sign-off command judges the lane alone and still counts it.

1. Testbench checks
===================

The testbench sees only the ports, so its checks judge result timing and
the counters. They are listed in the following table.

.. table:: Timing and counter checks of the testbench

   ===================  ============  ==============================================================
   check                run           rule
   ===================  ============  ==============================================================
   bank rotation        lanes         Each lane alone takes 32 walks of a 16-node chain in one node
                                      bank, for every lane and bank.  A walker is passed over at most
                                      three times, so results leave at most 4 x 16 + 32 = 96 cycles
                                      apart.  The RTL gives 61.
   lone latency         rob_conflict  24 lone probes through lane 0.  A tag written while retire
                                      waits on it retires in the next cycle in every bank, so every
                                      lone result takes the same time (36 cycles).
   steal by bank        split         Lone probes on 24-node chains whose second half lies in node
                                      bank 0 to 3, with lanes 0 and 1 and then lanes 2 and 3
                                      enabled, after idle gaps of 0 to 7 cycles.  An uncontended
                                      steal completes six cycles after the request whatever bank
                                      holds the donated head, so the time must not depend on the
                                      bank.  It depends only on the gap and on which lane is the
                                      victim.
   last offer           split         Lone 10-node long misses, with lanes 0 and 1 and then lanes 2
                                      and 3 enabled.  The victim takes none, one or two 9-node walks
                                      first, and the other lane idles from a point that moves by one
                                      cycle in each of 24 trials.  A 10-node walk meets the offer
                                      rule only after its first read, so every split of it is
                                      granted with node m - 1 = 4 as the next read.  In each batch
                                      of 24 trials NODE_READ_COUNT must equal the chain lengths, and
                                      at least one donation must occur.
   thief walking        split         The thief walks a 16-node chain in node bank b (0 to 3) when
                                      the second half of a 24-node chain reaches its second walker,
                                      with the head in bank b or b + 2.  Each trial starts in each
                                      of four consecutive cycles, since priority among the walkers
                                      rotates every cycle, and with each lane of the pair as the
                                      thief.  Both heads must take equally long, and each of the
                                      64 trials of a pair must donate exactly once.
   ===================  ============  ==============================================================

The rules of the two new checks are taken from the following sections.

* Riobamba-JPB interface, section 7.3: a lane advertises a split "when a
  walker on a whole (not second-half) walk of length L, having issued i node
  reads, has i + 4 <= floor(L / 2)", and for a split grant the victim's
  walker "stops after node m - 1 and reports its result as the first half".
  With the NODE_READ_COUNT register of section 4.2, the two halves of a
  missing chain must read each of its nodes once between them.
* Riobamba-JPB specification, section 6.1: "The margins keep the advertised
  work in place over the three cycles from status to grant."  A 24-node walk
  is offered for eight cycles, longer than an idle thief's request and
  no-work reply take, so every trial must donate once.
* Riobamba-JPB interface, section 7.3: "Donated work loads the reserved
  walker in the next cycle, which issues its first node read in that
  cycle", and section 6, first read of donated work against other walkers
  on one node bank: "The first read is granted, and requests of the other
  walkers for that bank wait for a later cycle."  So a donated half takes
  equally long whether or not its head shares a bank with the thief's walk.

The busy walk of the thief check is below the chain threshold (12), so it
is never offered, and it retires before the lone split, so the block it
takes for one cycle does not reach the measured result. Counters on the
internal signals, in a copy of the testbench that is not kept, found the
cases: 36 splits at the last offer cycle over the six batches, on walkers
0, 1 and 2 of every lane, and 64 donated first reads against a walk in their bank, in every
lane and bank at each of the four priority phases. The split run passed
with Verilator seeds 2 to 6 as well.

Each check was seen to fail on its mutant. The failing lines below are from
the sign-off runs of section 4 (``mutants/runs/NUMBER.log``).

.. table:: First failing line of each answered survivor

   ==================  ============  ==============================================================
   mutant              run           line
   ==================  ============  ==============================================================
   top #8              lanes         lane 2 alone, 32 walks in node bank 0: results 646 cycles
                                     apart, limit 96
   top #29             rob_conflict  lone probe 2106 since core reset: result 35 cycles after the
                                     probe, the first took 36 (each probe whose tag selects bank 1)
   lane #10            split         lanes 3, gap 0, turn 0: second half in node bank 3 took 44
                                     cycles, in bank 0 43
   lane #102           lanes         lane 0 alone, 32 walks in node bank 0: results 464 cycles
                                     apart, limit 96 (and in each other lane)
   lane #4 (seed 2)    lanes         lane 0 alone, 32 walks in node bank 2: results 617 cycles
                                     apart, limit 96 (and in each other lane)
   top #90 (seed 2)    split         lanes 3, 10-node walks behind 2 short ones: 2720 node reads
                                     for misses of 672 nodes in all, with 6 donations
   top #101 (seed 2)   split         lanes c, 10-node walks behind 0 short ones: 6384 node reads
                                     for misses of 240 nodes in all, with 6 donations
   lane #0 (seed 2)    split         lanes 3, turn 0, phase 1: donated half from node bank 2 took
                                     46 cycles, from bank 0 43
   lane #15 (seed 2)   split         lanes 3, thief walking: 0 donations, expected 64 to 64
   ==================  ============  ==============================================================

2. Proof of the walker read stage
=================================

``make formal-walker`` proves two invariants of the lane by k-induction in
SymbiYosys, from a reset on:

* A walker that holds a steal reservation is not active.
* An active walker never has the last read of its walk in flight
  (``read_valid`` and ``read_last`` together).

The second follows from the first, because a walker that issues the last
read of its walk stays active only when donated work loads it in the same
cycle, and donated work loads only the reserved walker, which neither walks
nor takes ready work. The proof reads the lane's RTL unchanged through its
design file, with the macros' read data and every input free in each step,
``scan_en`` at 0 and the clock gates modelled as latches. The lane's own
assertions judge the top's answers and are left out. From the invariants,
the harness also proves the conditions under which the three survivors
below would change a signal. The proof took 5 s (10 solver steps, five
``core_clk`` cycles).

``make check-formal-walker-fault`` runs a bounded search on a copy of the
lane in which a free walker may take ready work while it is reserved. It
fails as required on the first invariant, at step 19
(``walker_reads.sv:91``).

The sign-off command's own proof of each mutant stays undecided within its
minute, so the three mutants remain survivors in its figures.

3. Proof of the result reset at the top
=======================================

Lane #105 holds off the reset of ``res_valid`` in the lane's result port
(``jpb_lane_result``).  Sign-off's netlist of the mutant ties the reset term
of that register alone, so ``res_valid <= |grant`` in every cycle.  ``make
formal-result-reset`` proves by k-induction in SymbiYosys that this changes
no output of the top, from the power-up reset on.

The proof reads the top's RTL unchanged through its design file, with the
macros' read data free in each step as in section 2, ``scan_en`` at 0 and
every other input free, ``cfg_clk`` included.  A copy of
``jpb_lane_result`` with the mutation is bound beside each of the four lane
instances and is fed from the same nets.  Beside each of the top's result
stages, a second ``jpb_result_stage`` takes the mutant's ``res_valid`` in
place of the lane's and the lane's data otherwise.  Each copy starts in the
state of the instance that it shadows, as both designs would from one
power-up.  The RTL's own assertions judge traffic that free macro reads
cannot honour, and are left out.  The properties that are proved are given
in the following table.

.. table:: Properties of the result reset proof

   =====  ======================================================================
   level  property
   =====  ======================================================================
   lane   Every other output and register of the mutant's result port equals
          the lane's in every cycle.
   lane   The two ``res_valid`` differ only in the cycle after a lane reset
          cycle in which the registered ``res_ready`` was 1.
   lane   The registered ``res_ready`` is 0 in every cycle after a lane reset
          cycle, so the two ``res_valid`` differ only after the first cycle of
          a lane reset.
   top    In the cycle after the first cycle of a lane reset, the top's
          synchronised reset ``core_reset_n`` is asserted.
   top    Each result stage fed by the mutant equals the top's in every cycle,
          in its outputs and in its clock gate's latch.
   =====  ======================================================================

Inside the lane, ``res_valid`` is read only by the lane's pin, and the top
reads each lane's ``res_valid`` only at the ``in_valid`` of its result
stage.  With the result stages unchanged, no other signal of the top
changes.  This fanout was read from the RTL and is not checked by the
proof.

The proof makes two assumptions on ``core_rst_n``, which is sampled at each
``core_clk`` edge in the model.  They are listed in the following table.

.. table:: Assumptions of the result reset proof

   ================  ==============================  ==========================================
   assumption        statement                       ground
   ================  ==============================  ==========================================
   power-up reset    low at the first four           At power-up both resets are asserted
                     ``core_clk`` edges              together (Riobamba-JPB integration notes,
                                                     section 2).  The checks start at the
                                                     fourth edge, when the reset has reached
                                                     every result stage.
   minimum low time  once sampled low, low at the    The minimum low time of 40 ns
                     next two edges as well          (Riobamba-JPB specification, section 2.2)
                                                     is 32 ``core_clk`` cycles, of which at
                                                     most one is lost to metastability.
   ================  ==============================  ==========================================

The second assumption is needed.  A lane reset starts one cycle after the
top's ``core_reset_n`` falls, the mutant's ``res_valid`` rises at the end of
that cycle, and the result stage samples it one cycle later.  The stage
drops it only if ``core_reset_n`` is still low then, that is, only if the
pin was sampled low at three edges in a row.  In a copy of the checker on
1d05a33 that allows two edges, which is not kept, the induction failed on
the top's reset property (UNKNOWN after 68 s), and a bounded search of 24
steps broke that property at step 17, after two pulses of two edges.  No
result was waiting in that trace, so a stage that takes the result after a
short pulse was read from the RTL and not seen.

A cover run then reaches, in each lane, a checked cycle in which the
mutant's ``res_valid`` differs from the lane's, so the proof is not vacuous.
Each is reached at step 7, the first checked step, during the power-up
reset from a random start.  A difference at a reset after traffic lies more
than 128 cycles deep, behind the reorder buffer's clear, and was not
searched.

``make check-formal-result-reset-fault`` runs a bounded search of 24 steps
on a copy of the top whose result stage also loses the reset of
``out_valid``, in the design and in the stage beside it.  It fails as
required on the result stage property at step 7
(``result_reset.sv:146``), in the power-up reset, where the mutant of
lane 3 sends a result that the stage no longer drops.

The runs on 1d05a33 are given in the following table.  On the same commit
``make formal-walker`` passed in 2 s and its fault run failed at step 19 as
before, with the top's register file added to the free macros.

.. table:: Result reset proof on 1d05a33

   ========================================  =========================================  ========
   command                                   result                                     wall (s)
   ========================================  =========================================  ========
   ``make formal-result-reset``              PASS, k-induction at depth 16 (48 s), the  93
                                             four covers reached at step 7 (43 s)
   ``make check-formal-result-reset-fault``  fails as required, step 7                  30
   ========================================  =========================================  ========

The sign-off command judges the lane alone, at whose ``res_valid`` pin the
mutant does show, so lane #105 remains a survivor in its figures.

4. Results
==========

Both levels were run with the default draw and with ``--seed 2``. The
figures are given in the following table. The rows "before" of 25b5cf5 are
the testbench without the two new checks, and 79a95bc is the commit that
adds them. Earlier rows are kept for comparison.

.. table:: Mutants caught

   =====  =======  ========================  ===============  ===============  ==========
   level  seed     testbench                 all (of 30)      control (of 20)  survivors
   =====  =======  ========================  ===============  ===============  ==========
   top    default  before (top-route-7)      28               20               2
   top    default  with the checks, c68d4e9  30               20               0
   top    default  before, 25b5cf5           30               20               0
   top    default  new checks, 79a95bc       30               20               0
   top    2        before, 2d9c622           29               17               4
   top    2        with the checks, c68d4e9  29               17               4
   top    2        before, 25b5cf5           29               17               4
   top    2        new checks, 79a95bc       29               19               2
   lane   default  before (top-route-7)      29               19               2
   lane   default  with the checks, c68d4e9  30               20               0
   lane   default  before, 25b5cf5           30               20               0
   lane   default  new checks, 79a95bc       30               20               0
   lane   2        before, 2d9c622           26               17               7
   lane   2        with the checks, c68d4e9  27               17               6
   lane   2        before, 25b5cf5           27               17               6
   lane   2        new checks, 79a95bc       29               17               4
   lane   2        unchanged, 1a62af4        29               17               4
   =====  =======  ========================  ===============  ===============  ==========

The lane's ``--seed 2`` run was repeated on 1a62af4, whose RTL and
testbench are those of 79a95bc, beside the proof of section 3.  It left the
same four survivors and took 235 s at ``-j 2``.

The survivors of ``--seed 2`` on 79a95bc are listed below with what each
changes, read from the RTL. Two change only what the specification leaves
free, and the specification says so (sections 4 and 12).

* Top #11, ``rtl/top/jpb_result_stage.sv:38``, ``!rst_n`` stuck at 1 in the
  clock gate enable of result stage 1.  The gate stays open.  The data
  registers behind it are used only with their valid bit, so the gate
  changes power alone.  Free, kept as a survivor.
* Top #110, ``rtl/top/jpb_rob_write.sv:103``, ``lane_priority[0]``
  inverted.  The write crossbar's first place goes to lanes 1, 0, 3, 2
  instead of 0, 1, 2, 3.  Each lane is still first once in every four
  cycles, and the order is free.  Kept as a survivor.
* Lane #17, ``rtl/lane/jpb_lane_walker.sv:265``, ``~read_last`` stuck at 1
  in ``compare_half`` of walker 1.  The label differs only for a split that
  meets the last read of a walk in flight.  A split needs an active walker,
  so by the proof of section 2 no compared read is ever labelled
  differently.  Proved to change no signal, still counted by sign-off.
* Lane #96 and #99, ``rtl/lane/jpb_lane_walker.sv:109``,
  ``read_valid & read_last`` stuck at 0 in ``stop`` (walkers 3 and 1).
  ``stop`` feeds only ``continuing`` and ``free``, and both ignore it while
  the walker is not active.  By the proof, an active walker never has its
  last read in flight, so neither signal changes.  Proved, still counted.
* Lane #105, ``rtl/lane/jpb_lane_result.sv:143``, the reset of
  ``res_valid`` lost (``reset_n`` stuck at 1 in ``res_valid <= 1'b0;``).
  In the first cycle of a lane reset, ``res_valid`` can rise for a result
  that was about to leave, and in every later reset cycle the lane's
  registered ``res_ready`` is 0.  The lane's reset follows the top's by one
  cycle, so the result stage samples the raised ``res_valid`` in the third
  cycle of the top's reset and drops it.  The change shows only at the
  lane's pin.  The testbench sees the top's ports and may not reach inside
  the design, so no run can catch it, and an assertion in the lane would be
  an RTL change after the freeze.  Proved by section 3 to change no output
  of the top for resets of the specified length, still counted by sign-off.

Lane #0, #15 and top #90, #101 are caught as given in section 1. The
``--seed 2`` draws are the same mutants as before, because the draw depends
on the RTL alone.

All twelve runs passed in every run of this section, and the coverage runs
on 79a95bc gave 100% at both levels: the top 732 lines and 301 branches, the
lane 304 lines and 129 branches.

The two new checks add about 21 us of simulation to ``+test=split`` (65 to
86 us), about 0.3 s of CPU in each split run (1.43 s to 1.73 s, the mean of
six alternating runs on a shared machine). In a ``--only bench,mutants``
run at ``-j 4``, with the split run repeated for each of about 50 mutants,
this adds about 4 s. The wall times below vary more than that with the
machine's load, and were even lower after the change.

.. table:: Wall time of the sign-off runs, -j 4

   ==========================  ===========  ================
   run                         25b5cf5 (s)  79a95bc (s)
   ==========================  ===========  ================
   lane bench,mutants default  197          153
   lane bench,mutants seed 2   229          226
   top bench,mutants default   328          272
   top bench,mutants seed 2    479          423
   lane bench,coverage         not run      114
   top bench,coverage          not run      108
   ==========================  ===========  ================

5. Commands
===========

Each command ran from the project's root, one at a time, with ``OUT`` a
build folder outside the checkout.

.. code-block:: text

   signoff run signoff/jpb_lane.toml --only bench,mutants -j 4 --seed 2 --out OUT/lane-mut-s2
   signoff run signoff/jpb_lane.toml --only bench,mutants -j 4 --out OUT/lane-mut-s1
   signoff run signoff/jpb.toml --only bench,mutants -j 4 --seed 2 --out OUT/jpb-mut-s2
   signoff run signoff/jpb.toml --only bench,mutants -j 4 --out OUT/jpb-mut-s1
   signoff run signoff/jpb_lane.toml --only bench,coverage -j 4 --out OUT/lane-cov
   signoff run signoff/jpb.toml --only bench,coverage -j 4 --out OUT/jpb-cov
   make formal-walker check-formal-walker-fault BUILD=OUT

The same four mutant runs were made on 25b5cf5 before the change.  The
lane's ``--seed 2`` run on 1a62af4 and the proofs on 1d05a33 were made with
the following commands.

.. code-block:: text

   signoff run signoff/jpb_lane.toml --only bench,mutants -j 2 --seed 2 --out OUT/signoff/lane-mut-s2
   make formal-result-reset check-formal-result-reset-fault formal-walker check-formal-walker-fault BUILD=OUT

6. Not run
==========

Only the bench, mutants and coverage checks and the proof were run.
Gate-level simulation (gatesim) of the new checks on the synthesised and
final netlists was not run, so they have not been seen on a netlist.
``make ci`` was not run as a whole, and no other check of either level was
run on 79a95bc. The walker proof covers the lane alone.  The result reset
proof covers the top with its four lanes, but it rests on the fanout of
``res_valid`` read from the RTL, and it searched no trace of a reset after
traffic.  On 1a62af4 and 1d05a33 only the lane's ``--seed 2`` mutant run and
the four proof targets were run.

7. ECO 1 (release 1.1)
======================

Release 1.1 adds the register COUNTER_CLEAR (Riobamba-JPB interface,
section 4.2, and Riobamba-JPB specification, section 16).  The RTL, model
and testbench of release 1.0 stay as they are.  ``make eco-source`` copies
them to ``build/jpb_eco1/src`` and applies the patches of ``eco/``, and the
sign-off command drew its mutants from that copy as the level ``jpb_eco1``.
Each mutant ran against the twelve runs of ``jpb_eco1``, with the default
draw and with ``--seed 2``.  These are the eleven runs of release 1.0 other
than ``+test=registers``, and the new run ``+test=clear``, which contains
``+test=registers`` (section 7.1).  The bars are those of the top.

7.1 The clear run
-----------------

The sign-off command accepts at most twelve runs in a design's bench, and
release 1.0 already has twelve.  The register run is therefore folded into
the clear run.  ``+test=clear`` first calls the task of
``+test=registers`` as release 1.0 has it, then pulses both resets
together and starts the clear parts from the register reset values, all in
one simulation.  ``designs/jpb_eco1.json`` lists ``+test=clear`` in the
place where release 1.0 lists ``+test=registers``, and ``+test=registers``
still runs alone.  The register run writes 0xFFFFFFFF to every reserved
address of release 1.0, among them 0x003, which release 1.1 makes
COUNTER_CLEAR.  That write is a clear on the patched design, and the
patched testbench bounds the counter reads after it accordingly.  An
``[[extra_bench]]`` entry of the sign-off configuration was not used for
the clear run, because the bench check does not run an extra bench and a
release does not count it.

``+test=clear`` judges the counters against the reference model.  The
model's register block (``Registers`` in ``model/jpb_model.py``) counts
probes and results at the end of their cycle and passes donations, no-work
replies and node reads through a registered sum, and a clear in cycle C
zeroes both, so that the counters hold exactly the events from C+1 on.  The
testbench repeats these rules, and after the register part it must return
every read of the model's 4,096 cycles of counter vectors
(``tests/cases/counters.hex``).  The run has the five parts given in the
following table.

.. table:: Parts of +test=clear

   ===================  ==============================================================  ==========================
   part                 requests                                                        check
   ===================  ==============================================================  ==========================
   registers            The sequence of ``+test=registers``, unchanged, then a core     as in release 1.0, then
                        and cfg reset together.                                         the thresholds at their
                                                                                        reset values
   still counters       Traffic with donations, then every lane disabled, so that no    exact counts
                        counter moves.  A write with bit 0 clear (0xFFFFFFFE), writes
                        of 0x403, 0x803, 0x013, 0x007, 0x023 and 0xFFF, and reads of
                        COUNTER_CLEAR, then a clear between two threshold writes.
   replayed clears      44 shifts of seven trials each, from a core reset on clocks in  exact, against the model
                        a fixed phase (below), then 28 trials with a cfg reset around
                        a clear's ack.
   clears under         24 rounds on drifting clocks: a clear, two clears back to       between the counts at the
   traffic              back, a clear between threshold writes of new values, or a      request and at the ack;
                        write with bit 0 clear, each followed by reads of all five      exact after 200 long
                        counters.  Then a clear ahead of 200 long misses.               misses
   clears across        Core reset, cfg reset and both, falling early in each of the    one ack per request, zero
   resets               nine cfg_clk cycles from a clear's request to one cycle past    counts with nothing in
                        its ack, with the counters still or probes streaming.  Then     flight, counts after the
                        the same reset again with a clear presented in the first        traffic, register values
                        cfg_clk cycle after it ends.
   ===================  ==============================================================  ==========================

The testbench sees only the ports, so it places the clear's cycle C by
replay.  Each trial starts with a core reset, with ``cfg_clk`` at exactly
eight ``core_clk`` periods, and repeats the same 16 probes (eight hits on
short chains, then eight long misses that split between idle lanes) and the
same two register requests at the same ``cfg_clk`` edges.  The trial with
shift s ends its reset s cycles later, so that every core event moves s
cycles later while the requests keep their place.  For each shift, five
trials read one counter in place of the clear and again right behind it,
one trial clears and reads a counter right behind the clear's ack, and one
trial makes a pair of writes: a write with bit 0 clear, two clears back to
back, a clear behind a LANE_ENABLE write, or a clear ahead of a
QUEUE_THRESHOLD write (with unchanged values, so that every trial sees the
same traffic).  Every trial ends with reads of all five counters once the
traffic has drained.  By the model, a clear in cycle C drops what a read
taken in cycle C+1 (probes and results) or C+2 (the three late counters)
would return, which is the read in place of the clear one or two shifts
earlier.  Every count after a clear, right behind it and after the traffic
must equal the model's.  The reads in place of the clear also show where
events fell, as given in the following table (the bench check of
``build/jpb_eco1/signoff-function``, the same in both sign-off runs of
section 7.3 and in the run before the register part was folded in).  The
run fails if any counter has no event in C or in C-1.

.. table:: Trials with events in the clear's cycle C and in C-1

   ================  =====  ======
   counter           in C   in C-1
   ================  =====  ======
   PROBE_COUNT       10     11
   RESULT_COUNT      8      8
   STEAL_COUNT       8      8
   NOWORK_COUNT      9      9
   NODE_READ_COUNT   36     35
   ================  =====  ======

A copy of the testbench that also reads the counters' inputs inside the
design (``probe_accepted``, ``result_sent``, the delivery flags and
``sts_node_reads``), which is not kept, found the same number of trials
for every counter.  It was run before the register part was folded in.

The cfg reset trials let the reset fall in one of four ``cfg_clk`` cycles
around the clear's ack.  In some of them the reset acts in the two cycles
after the ack, while the request sequence still holds the finished clear,
and the register copy after the reset must not clear again.  A read in the
clear's place can return a later snapshot there, because the snapshot
follows the counters while the reset holds the core side of the crossing,
so these trials check only that the clear drops no more than that read
returns plus what the cycles between can add.

The counter vectors are written by ``model/gen_cases.py`` of the patched
copy.  Their header names ``make cases`` like every case file, but the
``make cases`` of release 1.0 runs the unpatched generator, which does not
write them.  They are regenerated from the project's root with the
following commands, which rewrite the other case files with the same
content.

.. code-block:: text

   make eco-source
   python3 build/jpb_eco1/src/model/gen_cases.py --out tests/cases

These commands, run into an empty folder instead of ``tests/cases``, gave
all 19 case files byte for byte as they are.

7.2 Broken copies
-----------------

``+test=clear`` was run on copies of the patched RTL, each with one fault
put in by hand, and failed on each of them, as given in the following
table.  The two faults in the sums reach only the late counters in the
cycles around C, and only the replayed clears see them.  A lost reset of
``clear_request`` shows only when a cfg reset takes effect in the two cycles
after a clear's ack, when the register copy clears once more.  An earlier
version of the run, without the cfg reset trials, passed on that copy,
because a cfg reset stops the probe stream before the ack and no count
taken at the ports could bound the extra clear.  The trials were added for
it.

All eight copies were built again with the register part folded in, and
``+test=clear`` failed on every one of them.  Six fail first in the clear
parts, with the lines of the earlier run (the steal count of the clock gate
fault differs, because the random traffic before it now follows the
register part).  The two faults that clear on every transfer fail first in
the register part, which reads counters after writes of the other
registers, and the run stops after 20 failures before the clear parts
start.  The eleven other runs of release 1.0 were not run on the broken
copies.

.. table:: First failing line of +test=clear on broken copies

   ==========================================  ===============  =============================================================
   fault                                       file             first failing line, with the register part
   ==========================================  ===============  =============================================================
   ``clear`` tied to 0                         jpb_reg_core.sv  PROBE_COUNT read 400, expected 0 to 0
   the three sums cleared by core reset only   jpb_reg_core.sv  replayed clear, shift 2, after the traffic: NOWORK_COUNT read
                                                                295, the model gives 294
   ``node_reads_q`` alone not cleared          jpb_reg_core.sv  replayed clear, shift 2, after the traffic: NODE_READ_COUNT
                                                                read 69, the model gives 63
   clear missing from the enable of the        jpb_reg_core.sv  STEAL_COUNT read 22 after a clear with every lane disabled
   steal counter's clock gate                                   (26 before)
   ``clear`` = ``capture`` (every transfer)    jpb_reg_core.sv  NOWORK_COUNT went back from 63 to 13 without a core reset
                                                                (before: PROBE_COUNT read 0, expected 400 to 400)
   bit 0 ignored                               jpb_reg_cfg.sv   PROBE_COUNT read 0, expected 400 to 400
   ``clear_request`` loaded only by a clear    jpb_reg_cfg.sv   NOWORK_COUNT went back from 63 to 13 without a core reset
   write, so later transfers clear too                          (before: RESULT_COUNT read 0, expected 1 to 8)
   reset of ``clear_request`` lost             jpb_reg_cfg.sv   cfg reset at 360.050 ns after a trial starts: the clear dropped
                                                                16 from RESULT_COUNT, a read in its place returned 11
   ==========================================  ===============  =============================================================

7.3 Results
-----------

Both sign-off runs were made on commit 575223e, whose patches, RTL,
testbench, model and cases are those of release 1.1, and passed the design
check with "12 runs (at most 12)",
and every run passed in their bench checks.  The figures of both draws are
given in the following table.

.. table:: Mutants of jpb_eco1

   =======  ===========  ===============  ==========  ================  =====================
   seed     all (of 30)  control (of 20)  survivors   coverage          out folder
   =======  ===========  ===============  ==========  ================  =====================
   default  30           20               0           100% of 739       signoff-function
                                                      lines, 306
                                                      branches
   2        29           19               2           the same          signoff-function-seed2
   =======  ===========  ===============  ==========  ================  =====================

The out folders lie in ``build/jpb_eco1``.  Each draw lists one mutant
at a RAM's pins that the sign-off command set aside by its rule.  The run
with the default draw ended with the following lines.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  mutants      2 of 2 items passed, 242 s
   SIGNOFF PARTIAL jpb_eco1 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The ``--seed 2`` run printed the same verdicts, with 173 s, 180 s and 352 s
for the bench, coverage and mutant checks and a note for each survivor.

No mutant of either draw lies in the clear logic (``clear_request``,
``clear`` or ``count_reset``).  The broken copies of section 7.2 stand in
for such mutants.  The survivors of ``--seed 2`` are top #11 and #110, the
same two as on release 1.0 in section 4.  Each changes only what the
specification leaves free, as given there (the clock gate of result stage
1, and the first place of the reorder write crossbar), so neither gets a
test.

``+test=clear`` simulated 420 us in 3.4 s of wall time in both bench
checks, against 130 us in 1.2 s for ``+test=workload``.  The twelve runs
took 7.9 s and 8.1 s together (the sign-off command's figure
``rtl_simulation_s``), well inside its 40 s for all runs.  The clear run
uses 420 us of the testbench's watchdog of 600 us.

``make bench-eco1`` builds the patched testbench with Verilator from the
file lists of ``designs/jpb_eco1.json`` into ``build/jpb_eco1/tb`` and runs
the twelve runs of release 1.0 and ``+test=clear`` one by one.  Its result
is given in the following table.  Every run of release 1.0 passed on the
patched design as written, ``+test=registers`` among them.

.. table:: make bench-eco1

   ============  ============  ==========
   run           wall time     verdict
   ============  ============  ==========
   workload      1.628 s       BENCH PASS
   directed      0.217 s       BENCH PASS
   split         0.968 s       BENCH PASS
   steal_queue   0.241 s       BENCH PASS
   rob_conflict  0.309 s       BENCH PASS
   reload        0.392 s       BENCH PASS
   tag_wrap      0.210 s       BENCH PASS
   lanes         0.690 s       BENCH PASS
   core_reset    0.645 s       BENCH PASS
   cfg_reset     0.368 s       BENCH PASS
   both_resets   0.863 s       BENCH PASS
   registers     0.609 s       BENCH PASS
   clear         4.888 s       BENCH PASS
   ============  ============  ==========

The target printed "bench-eco1: 13 passed, 0 failed, 12.028 s".  Its
Verilator build took 20 min on the shared machine.  With a run that the
testbench does not know, ``make bench-eco1 ECO_TB_RUNS="registers
unknown_run"`` printed "unknown_run 0.012 s FAIL" and "1 passed, 1 failed",
and make stopped with an error, as it must.

7.4 Commands
------------

Each command ran from the project's root, one at a time, on db9ef2a with
the patches of ``eco/`` as written for release 1.1.  The release's RTL,
model and testbench are the same there as on 932a9eb.

.. code-block:: text

   make eco-source
   make bench-eco1
   make bench-eco1 ECO_TB_RUNS="registers unknown_run"
   signoff run signoff/jpb_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/jpb_eco1/signoff-function
   signoff run signoff/jpb_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --seed 2 --out build/jpb_eco1/signoff-function-seed2

The broken copies were built outside the checkout with Verilator at
``-O0`` and run with ``+test=clear +period_ns=1.25`` from a tree holding
the case files.

7.5 Failed or not run
---------------------

The sign-off runs made before the register part was folded in failed the
design check on the number of runs: "13 runs (at most 12)".  The first
``--seed 2`` run after the change was ended from outside during its mutant
check and was repeated, and only the repeat is reported.

Gate-level simulation of ``+test=clear`` was not run, and no other check of
``jpb_eco1`` was run here.  ``make bench-eco1`` is not part of ``make ci``.
The replayed clears rest on the core taking a write and a read presented
at the same ``cfg_clk`` edge in the same cycle, which holds for the single
toggle crossing of the RTL.  NOWORK_COUNT is judged exactly only in the
replayed clears, and elsewhere only for not going back between clears.
