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

A probe whose bucket has never been written since reset, or whose directory
word breaks the rule on the mid-chain pointer, has an undefined hit and build
row id, but still exactly one result beat with its own probe row id.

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
* for a probe beat, while every lane is disabled;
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

   =======  ================  ======  ========  ===========================================
   address  name              access  reset     content
   =======  ================  ======  ========  ===========================================
   0x000    LANE_ENABLE       RW      0xF       [3:0] enable of lanes 3 to 0
   0x001    QUEUE_THRESHOLD   RW      8         [7:0] queue level for queued-work steals
   0x002    CHAIN_THRESHOLD   RW      4         [10:0] nodes past the midpoint for splits
   0x010    STATUS            RO      -         [3:0] lane idle, [4] table loaded,
                                                [26:16] probes in flight
   0x011    PROBE_COUNT       RO      0         probes accepted since core reset
   0x012    RESULT_COUNT      RO      0         results sent since core reset
   0x013    STEAL_COUNT       RO      0         donations delivered since core reset
   0x014    NOWORK_COUNT      RO      0         no-work replies since core reset
   0x015    NODE_READ_COUNT   RO      0         node reads of all lanes since core reset
   =======  ================  ======  ========  ===========================================

Counters are 32 bits and wrap.  A core reset clears them; a cfg reset alone
does not.  STEAL_COUNT, NOWORK_COUNT and NODE_READ_COUNT take in a cycle's
events one core cycle after that cycle, so a snapshot can miss the events
of the last cycle before it.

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

The following table gives the outcome where requests meet on one address or
resource.

.. table:: Outcome of colliding requests

   ====================================  ==============================================
   case                                  outcome
   ====================================  ==============================================
   reorder-buffer read and write of one  the read returns the old word; retire tries
   address in one cycle                  the tag again in the next cycle
   two halves of one tag arrive          written one after the other, in either order;
   together                              the result is the same
   several results for one reorder       one is written per cycle by rotating priority;
   bank                                  the others wait in their lane's input FIFO
   steal grant against the victim's own  the donation takes the entry; the victim's free
   use of its last ready-slot entry      walker waits for the next one
   steal grant for a chain whose         the victim replies no-work; the thief may ask
   walker has reached the midpoint       again
   load beat against probes in flight    the load beat waits (section 2.3)
   register write during either reset    acknowledged after the reset and applied
                                         over the reset values (section 4.1)
   probe and load beat in one lane       cannot meet: the barrier keeps them apart
   ====================================  ==============================================

7. Lane partition ports
=======================

The lane is hardened once and placed four times.  Every lane port is a
register at the pin: inputs are captured and outputs are launched by flops on
``core_clk``.

.. table:: Lane ports

   ====================  =====  =====  ==============================================
   port                  dir    width  function
   ====================  =====  =====  ==============================================
   core_clk              in     1      core clock
   core_rst_n            in     1      synchronous reset from the top, low
   dsp_valid             in     1      dispatch beat valid
   dsp_kind              in     2      beat kind (probe, directory, node)
   dsp_id                in     10     tag of a probe, table index of a load beat
   dsp_data              in     64     probe: [31:0] key, [51:32] row id; load: word
   dsp_ready             out    1      room for eight more beats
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
   ====================  =====  =====  ==============================================

The work record (``stl_in_work``, ``stl_don_work``) is, from the most
significant bit: second-half flag (1), tag (10), key (32), probe row id (20),
head pointer (10), mid-chain pointer (10), length (11).

7.1 Dispatch
------------

The top sends a beat, with ``dsp_valid`` = 1 for one cycle, only while the
value of ``dsp_ready`` that it last registered is 1.  The lane keeps
``dsp_ready`` at 1 only while it can take at least eight more beats, which
covers every beat that can be on the way after the lane lowers it.  Load
beats are written straight into the directory or a node bank and never wait.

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
L - floor(L / 2) >= max(``ctl_chain_threshold``, 1).

The steal arbiter at the top registers a grant one cycle after the thief's
``stl_req``.  It chooses a victim other than the thief that is not already
donating: among lanes offering an entry the one with the highest queue level,
else a lane offering a split, with rotating priority on ties.  With no victim
it replies no-work to the thief.  The victim registers ``stl_grant``, and in
the next cycle launches either a donation or a no-work reply.

* For an entry grant, the victim donates its younger ready-slot entry, or the
  only one left.  With none left it replies no-work.
* For a split grant, the victim takes its lowest-numbered walker on a whole
  walk that has not yet issued the read of node m = floor(L / 2).  That walker
  stops after node m - 1 and reports its result as the first half.  The
  donation is the second half: tag, key and row id of the probe, head = the
  mid-chain pointer, length L - m, second-half flag 1.  With no such walker the
  victim replies no-work.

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
