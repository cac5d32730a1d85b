=========================
Riobamba-JPB interface
=========================

This document gives what is seen at the ports and registers of the hash-join
probe balancer (``jpb``) and of its lane partition (``jpb_lane``), in enough
detail to verify the block from its ports.  Where two requests can meet on one
address or resource, the outcome is stated, or the order is stated to be free.

1. Top-level ports
==================

The top level has four interfaces and two clocks.  Every port listed below is
a scalar or a packed vector, and every output except ``scan_out`` is driven
from a register.

.. table:: Top-level ports

   ===================  =====  =====  =========  ===============================
   port                 dir    width  clock      function
   ===================  =====  =====  =========  ===============================
   core_clk             in     1      -          core clock, 800 MHz
   core_rst_n           in     1      -          core reset, asynchronous, low
   cfg_clk              in     1      -          register clock, 100 MHz
   cfg_rst_n            in     1      -          register reset, asynchronous, low
   s_probe_tvalid       in     1      core_clk   probe stream valid
   s_probe_tready       out    1      core_clk   probe stream ready
   s_probe_tdata        in     64     core_clk   probe stream data
   s_probe_tuser        in     12     core_clk   beat kind and table index
   m_result_tvalid      out    1      core_clk   result stream valid
   m_result_tready      in     1      core_clk   result stream ready
   m_result_tdata       out    64     core_clk   result stream data
   reg_req              in     1      cfg_clk    register request
   reg_we               in     1      cfg_clk    write (1) or read (0)
   reg_addr             in     12     cfg_clk    register address
   reg_wdata            in     32     cfg_clk    write data
   reg_ack              out    1      cfg_clk    request done
   reg_rdata            out    32     cfg_clk    read data
   scan_en              in     1      both       scan shift enable
   scan_in              in     32     both       scan chain inputs
   scan_out             out    32     both       scan chain outputs
   ===================  =====  =====  =========  ===============================

The two clocks are asynchronous to each other.  In scan shift both clock
ports carry the 100 MHz tester clock and ``scan_en`` is 1.  Scan chains 0 to
23 run through the lanes (six each, lane 0 first), chains 24 to 30 through the
top's core_clk registers and chain 31 through its cfg_clk registers.  In the
RTL the scan outputs are tied low; the chains are stitched in the layout.

2. Probe stream
===============

2.1 Beats
---------

A beat is transferred on a rising edge of ``core_clk`` where
``s_probe_tvalid`` and ``s_probe_tready`` are both 1.  The beat kind is given
by ``s_probe_tuser[11:10]``.

.. table:: Probe stream beat kinds

   ====  ===============  =========================  ================================
   kind  name             s_probe_tuser[9:0]         s_probe_tdata
   ====  ===============  =========================  ================================
   0     probe            ignored                    [31:0] key, [51:32] probe row id
   1     directory entry  [7:0] bucket               [31:0] directory word
   2     chain node       {bank[1:0], address[7:0]}  [63:0] node word
   3     reserved         ignored                    accepted and discarded
   ====  ===============  =========================  ================================

Bits not named in the table are ignored.  Directory and node beats are load
beats.  Every load beat is written to the tables of all four lanes, enabled or
not.

The directory word and the node word have the following fields.  A pointer is
the 10-bit node index {bank[1:0], address[7:0]}.

.. table:: Table words

   ==============  ========  =====================================
   word            bits      field
   ==============  ========  =====================================
   directory       [9:0]     head pointer
   directory       [19:10]   mid-chain pointer
   directory       [30:20]   chain length, 0 to 1,024 nodes
   directory       [31]      spare
   node            [31:0]    build key
   node            [51:32]   build row id
   node            [61:52]   next pointer
   node            [63:62]   spare
   ==============  ========  =====================================

The mid-chain pointer must point to node floor(length / 2) of the chain,
counting the head as node 0.  The next pointer of a chain's last node is not
read.

2.2 Probe result
----------------

The bucket of a probe is bits [31:24] of (key x 0x9E3779B1) mod 2^32.  Its
result is found as follows.

1. If no load beat has been accepted since the last core reset, the result is
   a miss.
2. Otherwise the directory word of the bucket is read.  A length of 0 gives a
   miss.
3. Otherwise the chain is walked from the head pointer for at most ``length``
   nodes.  The first node whose build key equals the probe key gives a hit
   with that node's build row id.  If no node matches, the result is a miss.

A probe whose bucket has not been written since the last core reset, or
whose directory word breaks the rule on the mid-chain pointer, has an
undefined hit and build row id, but still exactly one result beat with its
own probe row id.

2.3 Load barrier
----------------

The first load beat that follows one or more probes is accepted and held
inside the block, because ``s_probe_tready`` is registered and the beat's
kind is seen only once it is taken.  From the next cycle ``s_probe_tready`` is
0 until the result of every earlier probe has left on the result stream, and
only then is the held beat written to the tables.
Probes accepted before a load beat therefore see the old table, and probes
accepted after it see the new one.  Consecutive load beats and the probes
that follow a load beat are not held by the barrier.

2.4 Flow control
----------------

``s_probe_tready`` may be 0 in any cycle.  It is 0 in these cases, among
others:

* while the core domain is in reset, during the 128-cycle reorder-buffer
  clear after it, and until the register values have been copied to the core
  domain after either reset;
* while 1,024 probes are in flight (accepted, result not yet sent);
* while a load beat waits at the barrier;
* for a probe beat, while every lane is disabled (load and reserved beats are
  still taken);
* while the lanes' dispatch inputs are full.

With the result stream always ready, the block accepts one probe per cycle
and sends one result per cycle, with no growing number of probes in flight,
on a table with a mean walk of four nodes in which one probe in twenty walks
a 32-node chain.

3. Result stream
================

Exactly one result beat leaves for every probe beat accepted, in the order in
which the probes were accepted.  The stream follows AXI4-Stream: once
``m_result_tvalid`` is 1, it and ``m_result_tdata`` hold until a cycle in which
``m_result_tready`` is 1.

.. table:: Result beat

   ========  ==================================
   bits      field
   ========  ==================================
   [19:0]    probe row id, as received
   [39:20]   build row id of the match, 0 on a miss
   [40]      hit
   [63:41]   0
   ========  ==================================

4. Register port
================

4.1 Handshake
-------------

The register port runs on ``cfg_clk``.  The host sets ``reg_req`` to 1 with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until the rising
edge at which ``reg_ack`` is 1.  ``reg_ack`` is 1 for exactly one cycle per
request, and in that cycle ``reg_rdata`` holds the read data (0 for a write).
The host may present the next request in the following cycle.  Outside the
ack cycle ``reg_rdata`` is 0.

A write is acknowledged only after its value has been taken over by the core
domain, so the write is in effect for every probe accepted after the ack.
A read of a status or counter register returns a snapshot taken after the
request was seen.

``reg_ack`` stays 0 while either domain is in reset.  A request presented
during a reset waits, and is carried out after the reset and the following
register copy, on the register values left by the reset.

4.2 Registers
-------------

Registers are addressed by word.  An address not in the table reads 0 and
ignores writes, and is acknowledged like the others.  Bits not in the table
read 0.

.. table:: Register map

   =======  ================  ======  ========  ==================================================================
   address  name              access  reset     content
   =======  ================  ======  ========  ==================================================================
   0x000    LANE_ENABLE       RW      0xF       [3:0] enable of lanes 3 to 0
   0x001    QUEUE_THRESHOLD   RW      8         [7:0] queue level for queued-work steals
   0x002    CHAIN_THRESHOLD   RW      4         [10:0] nodes past the midpoint for splits
   0x003    COUNTER_CLEAR     WO      -         [0] write 1 to clear the counters (added in release 1.1, ECO 1)
   0x010    STATUS            RO      -         [3:0] lane idle, [4] table loaded (a load
                                                beat has been written to the tables since
                                                core reset), [26:16] probes in flight
   0x011    PROBE_COUNT       RO      0         probes accepted since core reset or the last counter clear
   0x012    RESULT_COUNT      RO      0         results sent since core reset or the last counter clear
   0x013    STEAL_COUNT       RO      0         donations delivered since core reset or the last counter clear
   0x014    NOWORK_COUNT      RO      0         no-work replies since core reset or the last counter clear
   0x015    NODE_READ_COUNT   RO      0         node reads of all lanes since core reset or the last counter clear
   =======  ================  ======  ========  ==================================================================

Counters are 32 bits and wrap.  A core reset and a counter clear zero them,
and a cfg reset alone does not.  STEAL_COUNT, NOWORK_COUNT and NODE_READ_COUNT take in a
cycle's events one core cycle after that cycle, so a snapshot can miss the
events of the last cycle before it.

COUNTER_CLEAR was added in release 1.1 (ECO 1).  It is write-only and reads
0, like an unmapped address.  A write with bit 0 set zeroes PROBE_COUNT,
RESULT_COUNT, STEAL_COUNT, NOWORK_COUNT and NODE_READ_COUNT in the
``core_clk`` cycle C in which the core takes the write, and every counter
then holds exactly the events from cycle C+1 on.  This includes the three
counters that take in events late, because the events of cycles C-1 and C
that are still on their way to them are dropped as well.  Where C falls
within the life of the write is free, as for a snapshot.  The write is
acknowledged after the clear, so a read issued after the ack sees only
events that followed it.  A write with bit 0 clear changes nothing, but it
is still carried to the core domain and acknowledged after the core has
taken it, like every other write.  Other bits are ignored.  The clear does
not change LANE_ENABLE or the thresholds.

A disabled lane receives no new probes and sends no new steal requests, and
nothing else changes for it.  It finishes the probes in its queue, its walks
and a donation already on its way to it, may still donate work to other
lanes, and still receives every load beat.  Probes accepted before the ack
of the write may still be dealt to it.

5. Resets
=========

Each reset pin is asynchronous and active low, and each reaches its logic
through a two-flop synchroniser, so it takes effect two clock edges after the
pin changes (three in the lanes).  Both clocks must run during a reset.  The
minimum low time of each reset is 40 ns (four ``cfg_clk`` cycles), which
covers the synchroniser of the other domain as well as its own.

.. table:: Effect of each reset

   ============  ==================================================  ===============================
   reset         cleared                                             kept
   ============  ==================================================  ===============================
   core_rst_n    probes and results in flight, tags, lane queues,    register values (copied to the
                 walkers, table-loaded flags, counters, both ends    core again after the reset)
                 of every register crossing
   cfg_rst_n     register values (to their reset values), both       probes and results in flight,
                 ends of every register crossing                     tables, counters
   ============  ==================================================  ===============================

The edges below are counted from the first rising edge at which the reset
pin is sampled low.  ``s_probe_tready`` and ``m_result_tvalid`` are 0 after
the third rising edge of ``core_clk`` once ``core_rst_n`` falls, and
``s_probe_tready`` is 0 after the third rising edge of ``core_clk`` once
``cfg_rst_n`` falls.  A transfer in the cycles before is discarded by a core
reset, and kept by a cfg reset.  ``reg_ack`` is 0 after the third rising edge
of ``cfg_clk`` once either reset pin falls.

After ``core_rst_n`` rises, the reorder buffer is cleared in 128 cycles and the
register values are copied to the core domain; only then does
``s_probe_tready`` rise.  After ``cfg_rst_n`` rises, ``s_probe_tready`` stays
0 until the reset register values have been copied to the core domain, while
probes already accepted continue to completion.

6. Collisions
=============

The following table gives the outcome wherever two requests can meet on one
address or resource, and the testbench run that checks it.  A check is a
comparison in the testbench or an assertion in the RTL that fails when the
outcome differs.  The assertions are active in every run.

.. list-table:: Outcome of colliding requests
   :header-rows: 1
   :widths: 24 44 32

   * - case
     - outcome
     - checked by
   * - load beat against probes in flight
     - The load beat is taken and held, and no further beat is taken until
       every earlier result has left (section 2.3).  Earlier probes see the
       old table.
     - ``+test=reload``: each result against the table in force when its
       probe was accepted, and a failure when a beat is taken behind a held
       load beat while results remain
   * - probe walk and load beat on one directory or node bank
     - Cannot meet, because the barrier keeps them apart.  The banks do not
       arbitrate between the two.
     - ``+test=reload``, by the checks of the row above
   * - reorder-buffer read and write of one address in one cycle
     - The read returns the old word, and retire reads the same tag again in
       the next cycle.
     - ``+test=rob_conflict``: lone probes through one lane must all take
       the same number of cycles, whichever reorder bank the tag selects
       (retry only, see below)
   * - results for one reorder bank from several lanes in one cycle
     - One is written per cycle, and the others wait in their lane's result
       input FIFO.  The first place moves to the next lane in every cycle,
       so each lane has it once in four cycles.
     - ``+test=rob_conflict``: order and content of every result under
       back-pressure, FIFO overflow assertion (rotation not checked)
   * - two lanes returning the two halves of one tag in one cycle
     - Both halves go to the bank of the tag and are written one after the
       other, in either order.  The merged result is the same.
     - ``+test=split``: each result against the first match in chain order,
       with matches in either half.  A lost half leaves its tag unretired and
       stops the run.
   * - steal requests from several lanes in one cycle
     - The thieves are served one after another, and each takes the best
       victim not yet granted in that cycle.  The first place moves to the
       next lane in every cycle with a request.  A thief left without a
       victim gets a no-work reply, so every thief gets exactly one reply.
     - every run: RTL assertions that each request is answered within eight
       cycles and that no thief gets two replies in one cycle (order of
       service not checked)
   * - victim choice among several offering lanes
     - An entry offer ranks above a split offer, and among entry offers the
       highest ``sts_level`` wins.  Ties, and the choice among split offers,
       go by a priority that moves to the next lane in every cycle with a
       grant.  A lane offering both is granted an entry.  The thief and a
       lane with an open grant are never chosen.
     - not checked.  A second grant to a lane with an open grant leaves a
       thief without a reply, which the assertions of the row above catch.
   * - entry grant against the victim's own walker taking its last
       ready-slot entry
     - The donation takes the entry, and the walker waits for the next one.
     - ``+test=steal_queue``: every result, and ``NODE_READ_COUNT`` against
       the chain lengths with every walk a whole chain.  An entry walked and
       donated is read twice, and one that neither takes never retires.
   * - grant that finds the offer gone (no ready-slot entry left, or no
       whole walk before node m)
     - The victim replies no-work, and the thief may ask again.
     - ``+test=split``: ``NODE_READ_COUNT`` against the chain lengths of the
       long misses, and the RTL assertion on the reply
   * - grant at a lane that is itself waiting for a donation
     - The lane answers from its ready slot or from a busy whole walk, and
       never gives away its reserved walker.
     - ``+test=split``: RTL assertions on the lane's own reply and on the
       first read of the work donated to it
   * - lane enable cleared while a donation is on its way to the lane
     - The donation loads the reserved walker, and the lane finishes it
       (section 4.2).
     - ``+test=lanes``: every result with lane 2 disabled 16 times while it
       steals, and the RTL assertion on the reply
   * - first read of donated work against other walkers on one node bank
     - The first read is granted, and requests of the other walkers for that
       bank wait for a later cycle.
     - every run with steals: RTL assertion that the first read issues.
       ``+test=split``: a lone split takes equally long whatever bank the
       second half starts in, also when the thief is walking a chain in
       that bank.
   * - walkers of one lane on one node bank
     - Rotating priority.  A waiting walker is passed over at most
       ``WALKERS`` - 1 times.
     - ``+test=lanes``: results of 32 walks in one bank at most
       4 x 16 + 32 cycles apart, each lane alone
   * - register write and read of one register in one cycle
     - Cannot meet.  The port carries one request at a time, and ``reg_we``
       makes it a write or a read.
     - none, since the case cannot occur
   * - register read in the cycle after the ack of a write of the same
       read-write register, or a write after a read
     - The read returns the written value, because the registers are read
       on the cfg side and the write is acknowledged only after the core
       has taken it over.  A read ahead of a write returns the old value.
     - ``+test=registers``: requests queued back to back, read data against
       the written values
   * - ``STATUS`` read in the cycle after the ack of a ``LANE_ENABLE``
       write
     - The lane idle bits show the new enables on lanes without work.  At
       the clocks of section 1 the read's snapshot is taken at least 40
       ``core_clk`` cycles after the core took over the write, and the idle
       bits follow the core's enables within four cycles.
     - ``+test=registers``: 16 enable values, the lane idle bits of the read
       right behind each write against the value written
   * - ``LANE_ENABLE`` write against probes being dealt
     - A probe keeps the enables in force when ``s_probe_tready`` was
       decided, so it always finds an enabled lane, and probes accepted
       before the ack may still go to a lane being disabled (section 4.2).
     - ``+test=lanes``: every result, a failure when a probe is accepted with
       every lane disabled, and an RTL assertion that every accepted probe
       has an enabled lane
   * - counter or ``STATUS`` read against events in the same ``core_clk``
       cycle
     - The snapshot holds the events of the cycles before the core takes the
       request (one cycle fewer for the counters of section 4.2 that take in
       events late).  Which events fall before it is free within the life of
       the request.
     - ``+test=rob_conflict`` and ``+test=tag_wrap``: each snapshot between
       the counts at the request and at the ack
   * - register request during either reset
     - Acknowledged after the reset and the register copy, and a write is
       applied over the values left by the reset (section 4.1).
     - ``+test=core_reset``, ``+test=cfg_reset``, ``+test=both_resets``: read
       data against the reset or written values, and the lane idle bits
       against the enables that the core should hold
   * - events of any kind (probe, result, donation, no-work reply, node
       read) in the cycle C in which the core takes a counter clear, or in
       cycle C-1
     - Dropped.  Every counter holds exactly the events from C+1 on
       (section 4.2).  The events of C-1 and C that are still on their way
       to STEAL_COUNT, NOWORK_COUNT and NODE_READ_COUNT are cleared with
       the counters.
     - ``+test=clear``: events of every kind in C and in C-1, among them a
       donation, a no-work reply and node reads, and the counts read after
       the ack against the reference model
   * - counter read in the cycle after the ack of a counter clear
     - The snapshot holds only events after the clear, those from C+1 up
       to the cycles before the core takes the read (section 4.2).  At the clocks of section 1 the core takes
       the read at least 40 ``core_clk`` cycles after C.
     - ``+test=clear``: each counter read right behind a clear's ack,
       against the reference model
   * - counter clear right behind another register write, or another write
       right behind a clear
     - Each write is carried out on its own, in the order issued.  The clear
       changes only the counters, and the other write only its register.  A
       write that follows a clear does not clear the counters again, because
       the clear is carried only by the transfer of the clear itself.
     - ``+test=clear``: clears queued behind and ahead of ``LANE_ENABLE``
       and threshold writes, register values and counts read back against
       the reference model
   * - two counter clears back to back
     - The second clear zeroes the counters again in its own cycle C, and
       the events between the two clears are dropped.
     - ``+test=clear``: counts read after the second ack against the
       reference model
   * - counter clear presented during a core or cfg reset alone
     - Acknowledged after the reset and the register copy, like every
       request (section 4.1).  The register copy does not clear, so the
       counters are cleared in the cycle C of the clear's own transfer and
       hold the events from C+1 on.  After a core reset they were also
       cleared by the reset.
     - ``+test=clear``: counts read after the ack against the reference
       model
   * - core reset alone in any ``cfg_clk`` cycle of a counter clear's
       handshake
     - If ``reg_ack`` was given before the reset holds it at 0 (section 5),
       the clear is complete, and the reset clears the counters again.
       Otherwise the reset clears both ends of the crossing and drops the
       transfer, whether or not the core has taken the clear.  The request,
       which the host still presents, is carried out after the reset and
       the register copy and acknowledged once.  The counters are zero after
       the reset in either case, and a read after the ack sees only events
       after both the reset and the clear.
     - ``+test=clear``: one ack per clear, counts read after it against the
       reference model
   * - cfg reset alone in any ``cfg_clk`` cycle of a counter clear's
       handshake
     - If ``reg_ack`` was given before the reset holds it at 0, the clear
       is complete, and the counters keep counting through the reset.
       Otherwise the transfer is dropped and carried out again after the
       reset and the register copy, as in the row above.  If the core had
       taken the dropped transfer, the counters are cleared twice.  They
       hold the events from C+1 on, with C the cycle of the repeated
       transfer.
     - ``+test=clear``: one ack per clear, counts and register values read
       after it against the reference model
   * - counter clear presented in the first ``cfg_clk`` cycle after a
       core reset, a cfg reset or both resets end
     - The request waits for the register copy (section 4.1) and then
       clears as usual.  The counters hold the events from C+1 on.
     - ``+test=clear``: counts read after the ack against the reference
       model

The testbench sees only the ports of the top, so its own output cannot show
that a run reaches a case inside the block.  Counters on the internal
signals, in a copy of the testbench that is not kept, found each case inside
the block in the runs named.  The load barrier and walkers on one node bank
were not counted, because the checks of those rows force them.  In
``+test=split``, a donated first read met a walk of the thief in its bank
64 times, in every lane and bank at each of the four priority phases.  The two
halves of one tag met in one cycle 19 times in ``+test=split``, and an entry
grant found no entry left only once in each of ``+test=lanes`` and
``+test=cfg_reset``.

The rows of the counter clear belong to release 1.1.  Their run,
``+test=clear`` of the release 1.1 testbench, passes against the reference
model.  It places events in the capture cycle C and in C-1 by shifting the
end of a core reset against a fixed request, and a copy of the testbench
that read the counter inputs inside the block counted events in C and in
C-1 for every counter (probes 10 and 11, results 8 and 8, donations 8 and
8, no-work replies 9 and 9, node reads 36 and 35).  The twelve-run limit of
the sign-off command puts the register sequence of ``+test=registers`` at
the start of ``+test=clear`` in the release 1.1 bench.

The following points are not checked by any run:

* A register write and read of one register in one cycle, which cannot
  occur.
* That a reorder-buffer read meeting a write returns the old word.  A read
  that returned the new word would retire every lone probe one cycle earlier
  in every bank alike, which the latency comparison does not see.
* The rotation of the first place among lanes at the reorder banks.  A
  fixed order would only delay the results of the last lane while others
  have results for the same bank, and no run measures that delay.
* The order in which several thieves are served, and the victim choice.
  Every choice gives the same results at the ports, and no run measures the
  timing differences between them.

7. Lane partition ports
=======================

The lane is hardened once and placed four times.  Every lane port is a
register at the pin: inputs are captured and outputs are launched by flops on
``core_clk``.

.. table:: Lane ports

   ====================  =====  =====  ======================================================
   port                  dir    width  function
   ====================  =====  =====  ======================================================
   core_clk              in     1      core clock
   core_rst_n            in     1      synchronous reset from the top, low
   dsp_valid             in     1      dispatch beat valid
   dsp_kind              in     2      beat kind (probe, directory, node)
   dsp_id                in     10     tag of a probe, table index of a load beat
   dsp_data              in     64     probe: [31:0] key, [51:32] row id; load: word
   dsp_ready             out    1      room for the beat of the previous cycle and seven more
   stl_req               out    1      steal request, one-cycle pulse
   stl_in_valid          in     1      donated work arrives
   stl_in_work           in     94     donated work record
   stl_in_nowork         in     1      no-work reply arrives
   stl_grant             in     1      this lane is the victim of a steal
   stl_grant_split       in     1      donate a chain half (1) or a ready entry (0)
   stl_don_valid         out    1      donation leaves
   stl_don_work          out    94     donation record
   stl_don_nowork        out    1      nothing left to donate
   res_valid             out    1      result leaves
   res_tag               out    10     tag
   res_half              out    2      whole (0), first half (1), second half (2)
   res_row               out    20     probe row id
   res_build             out    20     build row id, 0 on a miss
   res_hit               out    1      hit
   res_ready             in     1      the top can take results
   sts_level             out    8      probe queue level, 0 to 128
   sts_offer_entry       out    1      a ready-slot entry can be donated
   sts_offer_split       out    1      a chain can be split
   sts_idle              out    1      the lane asks for work
   sts_node_reads        out    3      node reads issued in the previous cycle, 0 to 4
   ctl_enable            in     1      lane enable
   ctl_queue_threshold   in     8      queue steal threshold
   ctl_chain_threshold   in     11     chain steal threshold
   scan_en               in     1      scan shift enable
   scan_in               in     6      scan chain inputs
   scan_out              out    6      scan chain outputs
   ====================  =====  =====  ======================================================

The work record (``stl_in_work``, ``stl_don_work``) is, from the most
significant bit: second-half flag (1), tag (10), key (32), probe row id (20),
head pointer (10), mid-chain pointer (10), length (11).

7.1 Dispatch
------------

The top sends a beat, with ``dsp_valid`` = 1 for one cycle, only while the
value of ``dsp_ready`` that it last registered is 1.  The lane sets
``dsp_ready`` to 1 only when it can take the beat on its dispatch inputs in
the previous cycle and seven more, so at most six beats may still arrive from
the first cycle in which ``dsp_ready`` is 0.  The top's dispatch path brings
at most four.  Load beats are written straight into the directory or a node
bank and never wait.

7.2 Results
-----------

The lane sends a result, with ``res_valid`` = 1 for one cycle, only while its
input flop of ``res_ready`` holds 1.  The top sizes its result input FIFO so
that every result sent under this rule has room.

7.3 Steals
----------

A lane is idle when it is enabled, a walker is free, and its dispatch input,
queue, hash stages, directory stage and ready slot are all empty.  An idle
lane with no steal outstanding pulses ``stl_req`` and reserves its free walker
until exactly one of ``stl_in_valid`` or ``stl_in_nowork`` arrives.  Donated
work loads the reserved walker in the next cycle, which issues its first node
read in that cycle.

A lane advertises ``sts_offer_entry`` when both ready-slot entries are full
and its queue level is at least max(``ctl_queue_threshold``, 1).  It
advertises ``sts_offer_split`` when a walker on a whole (not second-half) walk
of length L, having issued i node reads, has i + 4 <= floor(L / 2) and
L - floor(L / 2) >= max(``ctl_chain_threshold``, 1).  The flag is
registered, so it shows the walkers of the cycle before, with i the reads
that a walker issued before that cycle.  A walker may be left out in the
cycle of its first read.

The steal arbiter at the top registers a grant one cycle after the thief's
``stl_req``.  It chooses a victim other than the thief that is not already
donating: among lanes offering an entry the one with the highest queue level,
else a lane offering a split, with rotating priority on ties.  With no victim
it replies no-work to the thief.  The victim registers ``stl_grant``, and in
the next cycle launches either a donation or a no-work reply.

* For an entry grant, the victim donates its younger ready-slot entry, or the
  only one left.  With none left it replies no-work.
* For a split grant, the victim takes its lowest-numbered walker on a whole
  walk that has issued fewer than m = floor(L / 2) node reads before the
  cycle in which the victim's ``stl_grant`` flop holds 1.  A walker in the
  cycle of its first read may be passed over.  That walker stops after node
  m - 1 and reports its result as the first half.  The donation is the second
  half: tag, key and row id of the probe, head = the mid-chain pointer, length
  L - m, second-half flag 1.  With no such walker the victim replies no-work.

The top registers the donation or reply in its crossbar and delivers it to
the thief in the next cycle.  Without contention a steal completes, with the
thief's first node read, six cycles after the thief's ``stl_req`` flop is set;
the bound is eight cycles.  The bound applies to every steal that is
answered by a donation.  A no-work reply (another thief took the victim, or
the victim's offer was used up by its own walkers between status and grant)
is not a violation, and the thief may ask again.

.. table:: Steal timing without contention

   =====  ==========================================================
   cycle  event
   =====  ==========================================================
   0      thief's ``stl_req`` flop set
   1      arbiter registers the grant
   2      victim's ``stl_grant`` input flop
   3      victim's donation register
   4      crossbar register at the top
   5      thief's ``stl_in_valid`` input flop
   6      thief's reserved walker issues its first node read
   =====  ==========================================================
