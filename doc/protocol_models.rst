===============================
Riobamba-JPB protocol models
===============================

The steal protocol and the reorder buffer are the parts of the probe balancer
whose ordering rules decide whether every probe gets exactly one result, in
order. Both are checked in Murphi with the explicit-state checker rumur. The
protocol itself is given in Riobamba-JPB interface, section 7.3, and in
Riobamba-JPB specification, section 7.

1. Models
=========

Two models are kept in ``model/``. The first follows the steal messages
between lanes and the top, the second follows the write crossbar, reorder
buffer and retire logic cycle by cycle. Their sizes are the smallest at which
requests collide.

.. list-table:: Protocol models
   :header-rows: 1
   :widths: 22 18 60

   * - model
     - level
     - size
   * - ``steal_messages.m``
     - messages
     - 3 lanes, 2 walkers per lane, 4 tags
   * - ``retire_pipeline.m``
     - cycles
     - 2 tags in 2 banks of one entry, 2 lanes, result FIFO of 3 entries

``make model`` generates each verifier with rumur (two threads, stuck-state
detection), compiles it with ``cc -O2 -mcx16`` and runs it under a limit of
300 s. A model fails on any error, an unreached ``cover``, a failed liveness
property or the time limit. ``make model-faults`` runs the planted faults of
section 8. Neither target is part of CI.

2. Steal message model
======================

2.1 Contents
------------

The model holds the probe dispatcher, three lanes, the steal arbiter, the
donation path and the reorder buffer. Every rule is one atomic step, and any
enabled rule may fire next, so every interleaving of the steps below is
explored.

.. list-table:: Steps of the steal message model
   :header-rows: 1
   :widths: 30 70

   * - step
     - behaviour
   * - dispatch probe
     - The next tag goes to any lane, which covers every lane-enable pattern.
   * - walker takes entry
     - The lowest-numbered free walker takes the oldest ready-slot entry.
   * - walker passes node m
     - A whole walk issues the read of node m = floor(L/2) and can no longer
       be split.
   * - walker sends result
     - The result is written into the reorder buffer, and every complete
       entry at the head retires.
   * - idle lane requests
     - A lane with an empty front end and a free walker reserves that walker
       and latches ``stl_req`` at the arbiter.
   * - arbiter grants
     - Among lanes other than the thief that have no open grant, the deepest
       lane offering an entry is granted, else any lane offering a split.
   * - arbiter replies no-work
     - Any latched request may get no-work at once, as stale status allows.
   * - victim answers grant
     - The victim donates the younger ready-slot entry, or splits its
       lowest-numbered walker on a whole walk before node m, or replies
       no-work.
   * - thief takes donation
     - The donation loads the reserved walker.

A message that its receiver does not expect stops the check with an error.
These are a grant at a victim with an open grant, a second reply to one
request, a reply at a lane with no request or no reserved walker, a request
while one is latched, a result for a tag not in flight and a second write of
one reorder-buffer field.

2.2 Abstractions and omissions
------------------------------

The chain is reduced to two halves, before and after node m. Each tag carries
a fixed match pattern (tag 0 no match, tag 1 a match in the first half only,
tag 2 in the second half only, tag 3 in both), so the merged result of every
split is checked against the first match in chain order. Cycle counts, the
8-cycle steal bound, the node margins of ``sts_offer_split`` and the queue
threshold are not modelled. An entry is offered with three probes in the lane
(two in the ready slot and one behind them, queue threshold 1), and a split is
offered by any whole walk before node m. Between the status and the victim's
answer any other step may fire, which covers status that is three cycles old.

The donation travels as one message from the victim's donation register to
the thief's input flop. A no-work reply is delivered to the thief in the step
that makes it, because it carries no work. An idle lane requests only while
another lane offers work. A request made with nothing on offer ends in
no-work and leaves every lane as it was, and leaving it out makes every
deadlock a state in which no rule is enabled.

Earlier versions, with a free choice of victim and grant kind, a free match
pattern per tag, separate no-work messages and a liveness property, did not
finish within 300 s and were cut down to the form above.

3. Retire pipeline model
========================

3.1 Contents
------------

One rule is one rising edge of ``core_clk``. Before each edge the inputs of
the cycle are chosen one by one: a probe accepted by the dispatcher (none,
whole or split) and a result launched by each lane (any half that is due).
``m_result_tready`` is a parameter of the edge. The table below lists the
registers that the edge updates, in pipeline order.

.. list-table:: Registers of the retire pipeline model
   :header-rows: 1
   :widths: 28 72

   * - register
     - behaviour
   * - lane result register
     - Loaded only while the lane's ``res_ready`` input flop is 1.
   * - result input FIFO
     - Three entries per lane. ``res_ready`` is registered at the top as
       "at least three entries free after this cycle's push and pop" and
       captured by the lane's input flop, so the lane sees it two cycles
       late.
   * - write crossbar
     - One FIFO head per bank and cycle, bank = tag[0], rotating priority
       over lanes. The epoch is derived from the head register of the same
       cycle (the head's wrap bit for a tag at or after the head's tag, else
       its inverse).
   * - staging register
     - One write per bank, written into the macro in the next cycle with a
       mask for the probe row id, the first-half fields and the second-half
       fields. A whole result writes all three, a half writes the row id and
       its own fields.
   * - clear
     - After reset every entry is written with the stale epoch through the
       staging registers. Reads and ``s_probe_tready`` wait until the last
       clear write has left the staging registers.
   * - retire read
     - Each cycle reads the entry of the next cycle's head (head + 1 when the
       head retires, else the head). A read and a write of one entry in one
       cycle return the old word, and the head is read again.
   * - retire
     - The head retires when both epochs equal its wrap bit and the egress
       register is empty or being taken.
   * - dispatcher
     - A probe is accepted only while fewer than ``TAGS`` tags are in flight.

The checking state records, for each tag in flight, its kind and the halves
already sent, and for each reorder-buffer field the half that wrote it in the
tag's current use. A core reset clears every register of the model and leaves
the macros as they are, so every start state is a reset with one of the 16
epoch patterns in the macros.

3.2 Abstractions and omissions
------------------------------

Two tags in two banks of one entry stand for 1,024 tags in eight banks of 128.
As in the design, every tag may be in flight at once, so only the epoch tells
two uses of a tag apart. Lanes may send any due half in any order, both
halves may come from one lane, and payload fields other than the row id are
not modelled. With two tags, two results meet on one bank only as the two
halves of one tag, and the clear takes one cycle. A version with four tags in
two banks of two entries was stopped after 322 s with 31.6 million states
explored and 6.2 million still queued.

4. Properties
=============

The properties below are checked in every reachable state or step. Each is
seen to fail on a planted fault (section 8), and the unexpected-message
errors of section 2.1 are seen to fail through ``arbiter_regrants``.

.. list-table:: Checked properties
   :header-rows: 1
   :widths: 26 20 54

   * - property
     - model
     - check
   * - ownership
     - steal
     - Every in-flight tag is one whole piece of work or two halves, and each
       piece is held by exactly one queue slot, walker, donation message or
       reorder-buffer field.
   * - one reply per request
     - steal
     - A waiting thief has exactly one open step (latched request, grant or
       donation) and exactly one reserved walker. A lane that is not waiting
       has none.
   * - one grant per victim
     - steal
     - A victim has at most one open grant, and the arbiter's donating flag
       matches it.
   * - data
     - steal
     - Every retired result equals the first match of the whole chain.
   * - deadlock
     - steal
     - Every state without an enabled rule is one in which every probe has
       retired and no message is open.
   * - no stale entry retires
     - retire
     - The retired word was written in the current use of the tag, by the
       right halves, and the tag is in flight.
   * - no overwrite before retire
     - retire
     - No field is written twice in one use of a tag, and no tag is reused
       while in flight.
   * - FIFO
     - retire
     - No result input FIFO overflows.
   * - deadlock
     - retire
     - From every state the pipeline can drain (liveness property).

Order is given in both models by the head pointer, which only advances. What
the checks add is that the word at the head belongs to the head's probe.

5. Results
==========

The figures below come from one ``make model`` run with rumur 2025.02.02 on
two threads. Each ``cover`` statement of both models was reached, so the
collisions listed in section 7 occur in the explored states.

.. list-table:: State counts and run times
   :header-rows: 1
   :widths: 30 22 22 26

   * - model
     - states
     - rules fired
     - run time
   * - ``steal_messages.m``
     - 1,049,520
     - 5,685,596
     - 55 s
   * - ``retire_pipeline.m``
     - 184,963
     - 400,333
     - 9 s

Neither model reports an error.

6. Decisions
============

The plan leaves the following points open. The models fix them as below, and
the RTL must follow.

1. Several thieves can ask in one cycle. The arbiter serves them in turn,
   each taking the best victim not yet granted, and a thief left without a
   victim gets no-work. The model allows any order of service and any delay
   between a request and its grant.
2. A victim has an open grant from the grant until its reply is registered in
   the crossbar, and receives no other grant in that time.
3. A lane that waits for a donation may be granted as a victim. It answers
   from its ready slot or from a busy whole walk, and never gives away its
   reserved walker. Probes that reach it while it waits stay in its ready
   slot until an unreserved walker is free, or are donated.
4. A victim answers every grant in the cycle after its ``stl_grant`` flop,
   with a donation or no-work. It never holds a grant to wait for work.
5. Only a whole walk is split. A first half and a second half are never split
   again, while a whole entry donated from a ready slot may be split later.
6. The merged result is the first half's when ``hit_a`` is 1, else the second
   half's. A whole result may leave the second-half hit at 0.
7. A split takes a walker that has issued fewer than m = floor(L/2) node
   reads, so m is at least 1 and no half is empty. The offer margins keep this
   for the advertised walker, and the rule covers another walker that starts
   a short chain between status and grant.
8. The epoch of a result is derived at the write crossbar from the head
   register of that cycle and written one cycle later. The head never passes
   an incomplete tag, so the value stays right.
9. Retire reads, in each cycle, the tag that will be the head in the next
   cycle, and tries the head again after a collision or an entry that is not
   ready.
10. Retire reads and ``s_probe_tready`` wait until the last clear write has
    been written into the macros, not only until the clear counter stops.
11. ``res_ready`` is registered at the top as "at least three entries free
    after this cycle's push and pop".
12. Retire does not check that a tag is in flight. An entry whose tag is not
    in flight holds the epoch of its previous use or of the clear, so it never
    matches the head's wrap bit.

7. Counterexamples and tests
============================

One counterexample was found in the models as first written. The first draft
of the retire model read the head entry while the clear was still running.
With one entry per bank, a word read before its clear write landed was
evaluated after the clear and retired, after a reset that had left the entry
with the head's epoch. Decision 10 removes it. The fault ``read_during_clear``
of section 8 puts back the weaker rule, in which reads start when the clear
counter stops, and fails in the same way because the last clear write is
still in the staging register. At full size the first read (tag 0, address 0)
does not meet the last clear write (address 127), so there the fault is
hidden only by the order of the clear.

Each counterexample, and each collision that the models reach, is assigned
to the testbench run below, which must contain the scenario given.

.. list-table:: Counterexamples and collisions against testbench runs
   :header-rows: 1
   :widths: 45 20 35

   * - case
     - run
     - scenario the run must contain
   * - stale word read during the clear retires
     - ``+test=core_reset``
     - core reset while entries 0 and 1 hold epoch 0 (fewer than 1,024
       probes since the previous reset), then a probe in the first cycle
       that ``s_probe_tready`` is 1
   * - two thieves latched together, one victim
     - ``+test=steal_queue``
     - several lanes idle in one cycle beside one deep queue
   * - grant at a lane that is itself waiting
     - ``+test=split``
     - long chains in every lane, queue steals off
   * - entry grant at a victim with no entry left
     - ``+test=steal_queue``
     - queue threshold 0 and 8
   * - split grant at a victim past node m
     - ``+test=split``
     - chains near the split margin
   * - both halves hit, halves in either order
     - ``+test=split``
     - first-half and second-half match classes
   * - halves of one tag on one bank in one cycle
     - ``+test=rob_conflict``
     - split halves under sink bursts
   * - write to the head entry in the cycle it is read
     - ``+test=rob_conflict``
     - random sink
   * - every tag in flight, tags wrapping
     - ``+test=tag_wrap``
     - 1,024 probes with the sink stalled

8. Planted faults
=================

``make model-faults`` applies each edit below with ``sed`` to a copy of the
model in ``build/model/faults/`` and expects the run to fail with the given
message. Every fault failed as expected in the last ``make model-faults``
run.

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - edit
     - failure and first steps
   * - ``arbiter_regrants``
     - The arbiter may grant a victim with an open grant.
     - "grant at a victim with an open grant" after a probe to lane 1,
       requests from lanes 0 and 2 and a split granted to both on lane 1.
   * - ``merge_prefers_second``
     - Merge takes the second half whenever it hits.
     - "merged result differs from the walk" on tag 3 split between lanes.
   * - ``victim_waits_for_entry``
     - A victim with an entry grant and an empty ready slot holds the grant.
     - "deadlock" after lane 2 requests, an entry is granted on lane 1 and
       lane 1's walkers take both entries.
   * - ``half_split_again``
     - A split may take a first-half walker.
     - "each piece of work has exactly one owner" after two split grants on
       one lane.
   * - ``nowork_lost``
     - A victim with nothing to donate sends no reply.
     - "a waiting thief has one open step" when a split grant reaches lane 1
       after its walker has passed node m.
   * - ``first_epoch_only``
     - Retire compares only the first-half epoch.
     - "retire with a stale half" after a split whose second half is late.
   * - ``read_during_clear``
     - Reads start when the clear counter stops.
     - "retire of a tag not in flight" at the third clock edge after reset.
   * - ``epoch_off_by_one``
     - The head's own tag gets the inverse epoch.
     - liveness "every state can drain" fails.
   * - ``fifo_one_entry``
     - The FIFO has one entry and ``res_ready`` needs one free.
     - "result input FIFO overflow" when both halves of one tag meet on
       bank 0 and the loser's lane sends again.
   * - ``limit_one_over``
     - One more tag than the tag space may be in flight.
     - "tag reused while in flight" when a third probe is accepted with two
       in flight.

9. Limits of the check
======================

The following points are not covered by the models.

* The FIFO check is weak at two tags. A ``res_ready`` margin of one or two
  free entries instead of three also passes, so the model shows that three
  entries are enough but not that they are needed.
* The steal model checks for deadlock as a state with no enabled rule. A
  cycle of requests and no-work replies that could never be left would not be
  found. Each such cycle needs an offer, and every offer is removed by a
  walker's progress.
* Chain lengths, the node margins and the 8-cycle steal bound are left to the
  testbench, as are payload values other than the match pattern and the
  register block.
* Two different tags never meet on one bank in the retire model, and the clear
  is one cycle long.
