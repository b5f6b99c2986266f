KEDAH-ESH design specification
==============================

KEDAH-ESH is the per-tunnel egress shaper of one 800 Gb/s egress pipe of the
VXLAN gateway. It keeps each backlogged tunnel in a pipelined binary min-heap
keyed on the time at which the tunnel may send its next packet, and grants the
earliest eligible tunnel to the egress scheduler. Two heap banks share the
4,094 tunnels by ID parity (even IDs in bank 0). Each bank starts one heap
operation every two cycles and the banks take turns, so the block grants one
tunnel per cycle. The block is one flat level, ``kedah_esh``, on ASAP7 at
1.15 GHz (869 ps).

What is seen at the ports and registers, and the numbers that verification
checks, are given in the interface specification. This document explains how
the block is built and why its sizes are what they are. Figures not yet
measured are marked as planned. Figures that rest on the typical-only SRAM
views are estimates.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 44

   * - Unit
     - Module
     - Per
     - Job
   * - heap levels 0 to 6
     - ``esh_heap_flop_level``
     - bank
     - nodes in flops, one clock gate per node
   * - heap levels 7 to 10
     - ``esh_heap_ram_level``
     - bank
     - sibling pairs in two-port SRAMs, both-candidate reads, forwarding
   * - heap step
     - ``esh_heap_step``
     - level
     - the node decision of one level for insert, replace-top and remove-top
   * - heap SRAM group
     - ``esh_heap_ram_group``
     - level
     - 128x64 macros of one pair group, split by the top address bits
   * - heap
     - ``esh_heap``
     - bank
     - the levels, operation issue, root output, SRAM sweep
   * - tunnel state
     - ``esh_tunnel_state``
     - bank
     - 2048x39 SRAM frame schedule, root prefetch, init sweep
   * - grant table
     - ``esh_grant_table``
     - bank
     - 32 grants waiting for their feedback
   * - eligibility
     - ``esh_eligibility``
     - bank
     - profile read, pipelined 16 x 16 multiply, wrapping add
   * - event input
     - ``esh_event_in``
     - bank
     - backlog and feedback port registers and ready
   * - bank
     - ``esh_bank``
     - bank
     - the units above and the profile SRAM
   * - root merge
     - ``esh_root_merge``
     - block
     - picks the earlier eligible root, output FIFO, ``gnt`` port
   * - timer
     - ``esh_timer``
     - block
     - tick synchronizer, 32-bit time, hold while a root lags
   * - ring node
     - ``esh_ring_node``
     - block
     - byte-wide ring packets on ``ring_clk``
   * - config agent
     - ``esh_config``
     - block
     - handshake from the ring node, registers, counters, SRAM access
   * - wrappers
     - ``esh_ram_*``, ``esh_clock_gate``, ``esh_sync``, ``esh_reset_sync``
     - 
     - all macros, clock gates and synchronizers

The sizing parameter is ``BANKS``, 2 as planned and 1 as the accepted
fallback. The RTL derives all level counts and widths from it. With one bank
the heap has 12 levels, the top 8 in flops and the deepest 4 in fifteen
128x64 macros, the node carries a 12-bit index, the tunnel state takes two
2048x39 macros, and the grant rate halves. Levels 8 and 9 then keep their
subtree occupancies in flops (2,560 of them), because their SRAM words would
need 68 and 66 bits.

Heap bank
---------

A bank has 11 levels and 2,047 nodes, and level k holds 2^k nodes. A node is
a tunnel entry of 29 bits (key 18, index 11, the ID without its parity bit)
and the occupancy of its own subtree, which lets an insert walk towards a
child with room. Holes only move down, so an empty node always has an empty
subtree, and a node is valid when its occupancy is not zero. The deepest
level needs only a valid bit.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Level
     - Storage
     - Word
   * - 0 to 6
     - flops, 127 nodes
     - node and 11 - k occupancy bits
   * - 7
     - words 0 to 63 of the shared ``fakeregfile_128x64``
     - 2 x 29 bits, the 4-bit occupancies are flops beside the level
   * - 8
     - even pairs in ``fakeregfile_64x64``, odd pairs in words 64 to 127 of
       the shared macro
     - 2 x (29 + 3) = 64 bits
   * - 9
     - 2 x ``fakeregfile_128x64``, pairs split by address bit 0
     - 2 x (29 + 2) = 62 bits
   * - 10
     - 4 x ``fakeregfile_128x64``, pairs split by address bit 0
     - 2 x (29 + 1) = 60 bits

The flop levels hold about 4,400 flops per bank, and the level 7 occupancies
another 512.

Operations
~~~~~~~~~~

A bank starts at most one operation every two cycles at the root:

* insert, when a backlog event or a feedback puts a tunnel in the heap,
* replace-top, when a grant re-keys the root tunnel,
* remove-top, when the root tunnel has gone empty or is still waiting for its
  feedback.

An operation steps down one level per cycle. At level k on node n it compares
the entry it carries with the children pair n of level k + 1, decides node k
and carries the larger entry on. An insert compares only the occupancies and
the key, and swaps when the carried key is earlier. Because operations start
at least two cycles apart, operations in flight are at least two levels apart,
and no two touch adjacent levels in one cycle.

Entries are ordered by key and, for equal keys, by tunnel index, so no two
entries of a bank ever compare equal. Tunnels of one charge that move in
lockstep then take their turns in a fixed order, and a granted tunnel comes
back to the root only after the others of its key. Without that order a
granted tunnel could come straight back while its feedback is outstanding,
and the bank spent the frame on a remove-top and later a re-insert. The index
compare runs beside the wrap compare of the keys and adds one select to the
level step.

Both-candidate reads
~~~~~~~~~~~~~~~~~~~~

No SRAM read waits on a compare. While an operation is at level k - 1
on node m, it reads both pairs 2m and 2m + 1 of level k + 1, which are the
children pairs of both nodes it can move to at level k. The split by address
bit 0 puts the two candidates in different macros, and at level 8 the even
pair comes from the 64x64 and the odd pair from the shared macro. Level 7 is
read once, with its address taken from the level 5 compare, which works on
flops and leaves time for the address setup.

For an operation that is at the root in cycle c, the accesses are as follows.

=====  ======  ====================================  ======  =====
Level  Read    Read address                          Data    Write
=====  ======  ====================================  ======  =====
7      c + 5   one pair, from the level 5 compare    c + 6   c + 8
8      c + 6   both pairs under the level 6 node     c + 7   c + 9
9      c + 7   both pairs under the level 7 node     c + 8   c + 10
10     c + 8   both pairs under the level 8 node     c + 9   c + 11
=====  ======  ====================================  ======  =====

The shared macro sees at most one read and one write per cycle, because its
level 7 access and its level 8 access in one cycle would come from operations
that started one cycle apart. Each level registers its decision and writes it
one cycle later on the write port, which is free every other cycle. The write
covers the whole pair word, because the operation carries the sibling down with
it. We don't use the half-word mask: the macro model makes the whole word
unknown when one address is read and written on the same edge, and a
half-word write would leave the forwarded sibling unknown.

Forwarding
~~~~~~~~~~

The SRAM models give an unknown value when one address is read and written
in the same cycle. Each SRAM level therefore forwards both writes still in
flight (the registered decision and the word on the write port) into the
pairs it reads. To keep the forwarding mux to one AND-OR level on the read
data, each SRAM level registers its forwarding hits a cycle early, once for
each value of pair bit 0.

Levels 0 to 5 read their children through muxes in the cycle of use and need
no forwarding. Level 6 decides on level 7 read data, which leaves no time to
drive its entry to 64 node registers in the same cycle. It therefore registers
its decision and writes the node one cycle later, like the SRAM levels, and
forwards that pending write into the pair that level 5 reads. The back-to-back
testbench runs cover all forwarding paths.

Root, grant and tunnel state
----------------------------

The tunnel-state word is 39 bits: ``next`` (18), ``length`` (14), ``profile``
(6) and ``in_heap`` (1). While ``in_heap`` is 0 the length field holds
``next[31:18]``, so a ``next`` left from long ago is told from a live one.
Idle-time checks keep each idle ``next`` within 2^30 of the time. They use
free read slots, and one check every 2^(31 - index bits) cycles (2^20 at two
banks, 2^19 at one) is forced and then waits like any other request, so that
a pass over a bank's indexes takes at most 2^31 cycles.

Frames
~~~~~~

The state SRAM is single-port, so each bank gives it a fixed frame of two
cycles. Slot A, in the cycle where the bank may start a heap operation, writes,
and slot B reads. Each heap operation uses one read and one write.

=================  ==========================  ========================================
Operation          Read (slot B)               Write (slot A)
=================  ==========================  ========================================
replace-top        root prefetch               a feedback, later
remove-top         root prefetch               ``in_heap`` cleared, idle epoch stored
insert             next backlog event          new state after the multiply
no heap operation  backlog event, config       config write or idle-time correction
                   read or idle-time check
=================  ==========================  ========================================

After an insert no prefetch is needed, because the new root is either the old
root, whose state is held, or the inserted tunnel, whose state was just
computed. At the full grant rate every frame carries a replace-top, so backlog
reads, configuration accesses and forced idle checks would never get a slot.
Each of these three kinds of request therefore counts its own waiting frames
(``wait_count``), that is every frame in which its read did not issue,
whatever held it back. A backlog event counts only while it is not held.
While any count is at its limit (``waited_out``) the frame is forced. Its
slot A starts no replace-top or remove-top, so slot B is free in the eighth
frame of a request's wait. In a forced frame a read that has waited out comes
first, backlog ahead of configuration ahead of idle check, so a backlog read
gets its slot in the eighth frame and a configuration access that waits out
in the same frame gets it in the ninth. Otherwise slot B goes to
configuration, then backlog, then idle work. A forced frame costs one grant,
and a kind counts again from 0 once its read is in, so each kind of waiting
request costs at most one grant in 8 frames, unless its read also waits for
its own tunnel.

A read waits for its own tunnel while a job for that tunnel is in the
pipeline or its insert is in the insert queue. A tunnel access or idle check
also gives way to a legal backlog event for its tunnel that waits unheld at
the port, because the backlog read has the tighter bound and would otherwise
wait for their job.

A write of a tunnel's state also updates the held root word when the
tunnel is the root. States that are computed but not yet written pass a
one-cycle write register and then wait in a write buffer of 8 entries, one per
tunnel, and are written in arrival order. Reads take their word from the
register or the buffer before the SRAM. A later event for the same tunnel
therefore sees the newer value, and events for one tunnel take effect in
arrival order. The init sweep writes in both slots and covers the 2,048 words
in 2,048 cycles.

Feedback keeps two places of the write buffer and one of the insert queue for
itself, so that backlog, configuration and idle work can't hold it back. Steady
feedback that reinserts tunnels can in turn hold the buffer and the insert
queue just above the limits of the other requests. A read that has waited out
may therefore take one of feedback's two write places (``write_room_waited``),
and a waited-out backlog read also its insert place. No other read takes them.
Feedback keeps to the write limit of the other requests while the tunnel of
some waited-out read has no job in flight, and to their insert limit while the
tunnel of the waited-out backlog read has none, so a read that waits for its
own tunnel does not hold feedback back.

Grant loop
~~~~~~~~~~

The grant loop of one bank closes in two cycles.

=====  ===============================================================
Cycle  Step
=====  ===============================================================
c      the bank steps its root (level 0 of an operation)
c + 1  the new root R is registered and its state read in slot B,
       the root merge chooses among the banks that can start in c + 2
c + 2  R's state arrives. If R is backlogged, eligible and has no
       outstanding grant, a replace-top starts with key ``next`` and
       the grant is pushed. If R is empty or has an outstanding grant,
       a remove-top starts. Otherwise R stays at the root until it can
       be granted.
c + 3  ``gnt_valid`` can rise
=====  ===============================================================

The other bank runs the same loop one cycle later, which gives one grant per
cycle. A waiting insert takes the frame ahead of a grant. A root that still
waits for its own feedback is removed rather than held, because holding it
would stop the bank for a whole feedback round trip. Its feedback inserts it
again.

The grant table keeps, for each grant not yet answered, the tunnel index, the
key given as a 32-bit time, the profile and whether the tunnel has been
removed since. Feedback arrives in grant order per bank, so the table is a
FIFO with a lookup on the root's index. A configuration write of a tunnel's
profile updates the table entry and any feedback in the eligibility pipeline,
so a feedback can't restore an old profile.

Grants leave through the output FIFO. The merge starts a grant only when the
FIFO has room for all grants already in flight, so ``gnt_ready`` can fall in
any cycle. When exactly one place is left, the deciding bank is refused if
the candidate that the other bank showed in the cycle before is earlier than
its own, whether or not the other bank was allowed then. The place thus goes
to the earlier root, and when the scheduler takes one grant every two cycles
the grants follow the keys instead of going to whichever bank decides first.

Eligibility and the key window
------------------------------

A charge is ``ceil(L x cost / 2^12)`` ticks, saturated below 2^15, with the
16-bit event length ``L`` and the u4.12 ``cost`` of the profile. The multiply
is 16 x 16 bits in two pipeline stages, after the read of the profile SRAM.

For example, take a profile with ``cost`` 0x0200 (one eighth of a tick per
byte) and ``burst`` 64, and an idle tunnel with ``next`` 1,000 when a backlog
event of 1,500 bytes arrives at time 5,000. The tunnel is inserted with key
later(1,000, 4,936) = 4,936, which is eligible at once, and ``next`` becomes
4,936 + 188 = 5,124. At its grant the tunnel is re-keyed to 5,124. A feedback
of 1,500 bytes at time 5,010 gives later(5,124, 4,946) + 188 = 5,312, so the
tunnel sends 1,500 bytes every 188 ticks, the 187.5 of its profile rounded
up.

Keys are 18 bits and compare by wrapping difference, which is exact only
while all live keys lie within 2^17 of each other. We keep all live keys
between ``now - 2^15`` and ``now + 2^16``, a span of 3 x 2^15.

* Lead. A new key is a base no later than ``now`` plus one charge, and the
  ``next`` stored with it adds at most one more charge. A key can therefore
  lead ``now`` by less than 2 x 2^15 = 2^16.
* Lag. Each re-key starts from ``later(key, time - burst)``, so a fresh key
  trails ``now`` by at most the burst (4,095 ticks). It then waits at most
  one pass of its bank, 2,047 grants at one every two cycles, which is about
  1,000 ticks at one tick per four cycles. A bank that keeps pace therefore
  stays within about 2^13 ticks behind ``now``.
* Overload. When the scheduler holds grants back, or the tunnels ask for more
  than the bank can grant, the lag grows without bound. The timer stops
  ``now`` while either root lags by 2^15 or more and counts the ticks that it
  drops. The root is the earliest key of its bank, so all its keys then trail
  by at most 2^15.

Charges are saturated below 2^15 so that two of them stay below 2^16. The
grant table keeps the key given as 32-bit time, so a feedback after a long
stall compares it with the full time and restarts from ``time - burst``
instead of taking an old 18-bit key for a future one.

Clocks, resets and modes
------------------------

``clk`` runs at 1.15 GHz and ``ring_clk`` at 250 MHz, asynchronous to each
other. Setup uncertainty is 25 ps and hold uncertainty 8 ps. Configuration
accesses cross between the clocks by a four-phase request and acknowledge
handshake with held data. The agent also returns ``ring_req_seen``, a
register of its synchronized request that is held at 1 while the core is in
reset. The ring node keeps a taken request in take registers of its own. It
raises the request, loading the held fields from the take registers, only
while the request is low and its synchronized seen and acknowledge are both
low, that is once the core has seen the last request withdrawn. Seen falls at
the same ``clk`` edge as the acknowledge, so a request that follows a response
waits no longer than for the acknowledge. ``tick`` is a toggle that enters
through a two-flop synchronizer, at most one toggle per four core cycles.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each goes through
``esh_reset_sync`` (two synchronizer flops and an output register) and acts
as a synchronous reset, because the scan flops have no asynchronous reset.
The minimum length of 8 cycles of the reset's own clock covers the three
edges that the reset needs to take effect, one more for a late synchronizer
resolution, and four cycles with the reset asserted. One cycle of reset clears
all control registers, except that a ring reset can't simply drop the request
to the core. With ``clk`` stopped or slow the core may not have seen that
request yet, and could later take it with other data held or answer the next
request with its result. A ring reset therefore withdraws the request at once
only if the synchronized seen or acknowledge is high. Otherwise the request
stays raised, marked cut short (``cut_short``), and is withdrawn once seen or
the acknowledge is seen high. Either way its answer is not sent. While a
request is cut short the node is not serving, so it takes a new hop-0 request,
which waits in the take registers. With ``clk`` stopped, a request sent after
a ring reset is thus answered once ``clk`` runs, with its own result, and the
request cut short may be performed and gets no response. The core side leaves
reset with its acknowledge low and seen following the request, so it serves a
request still pending from before the reset once the sweep has ended. A core
reset clears the heaps and then sweeps all SRAMs, and no port is ready until
the sweep ends. A ring reset alone clears the ring node and leaves grants
running.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz, ``scan_en`` is 1, and each clock gate passes the clock through its
test enable. Scan uses ``SDFHx1`` flops, whose only output is QN, so a chain
inverts at each flop. There are 16 chains on ``clk`` and one on
``ring_clk``, and chain k uses ``scan_in[k]`` and ``scan_out[k]``. The scan
flops are swapped in after the floorplan and stitched by location after the
first global placement. In a chain, each synchronizer's first stage is
followed by its own second stage, so the first stage drives nothing outside
its synchronizer, also in shift mode. The first placement counted about
21,000 registers, so a core chain holds about 1,300 of them and the ring chain
207. Every clock gate is an
``ICGx1`` behind ``esh_clock_gate``, with ``scan_en`` on its test enable.

Clock gates sit on the heap nodes and on the data registers that change only
when they are written: the grant table entries, the write buffer entries, the
held root word, the insert register, the insert queue entries, the event
counters and the output FIFO entries, with one gate for each entry or counter.
The enable of a gate is the OR of every write of its registers and the
synchronous reset. Valid bits, pointers and counts are not gated.

Memories
--------

Each macro sits behind an ``esh_ram_*`` wrapper with our own model, because
the kit ships none with the right ports. All pins are on one long edge (M4),
obstructions cover M1 to M4, and the Liberty views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 8 48

   * - Macro
     - Size (um)
     - Per bank
     - Block
     - Use
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - 2
     - level 8 even pairs
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 7
     - 14
     - level 7 with level 8 odd pairs, levels 9 and 10
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 1
     - 2
     - tunnel state, placed a quarter turn
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 1
     - 2
     - profiles

The twenty macros cover 11,350 um2. The views give a clock-to-output delay
of 218 ps and an output transition of up to 227 ps, and a setup of 50 ps on
all inputs. We budget 227 ps plus 10% (250 ps) for the read data, as a
margin for the typical-only views.

Timing budgets
--------------

Level step
~~~~~~~~~~

The longest step in a bank runs from SRAM read data through the candidate and
forwarding muxes and the three-way wrapping compare to the registered
decision. The planned figures below are estimates, because they rest on the
typical-only SRAM views. The constraints derate the SRAM cells by 10% and all
other cells and nets by 5%, at the slow corner.

=============================================  ============  ============
Item                                           Nominal (ps)  Derated (ps)
=============================================  ============  ============
SRAM clock to output                           227           250
candidate pair and forwarding muxes            90            95
wire across the level channel (about 70 um)    30            32
three-way compare, two 18-bit subtractions     200           210
decision and carried-entry select              60            63
flop setup                                     25            25
total path                                     632           675
=============================================  ============  ============

Against it stand the 869 ps period less 25 ps uncertainty and 30 ps of
planned clock skew, which leaves 814 ps. The step has 139 ps of planned
slack, about twice the 70 ps guard band after placement.

Stage guard bands
~~~~~~~~~~~~~~~~~

Each checkpoint closes setup with a guard band that covers what the later
stages are still expected to take.

=======================  ==========  ===============================================
Checkpoint               Guard (ps)  What it covers
=======================  ==========  ===============================================
after placement          70          clock skew and insertion variation, detours
                                     of routing, coupling, RC correlation
after clock tree         45          detours of routing, coupling, RC correlation
after global routing     25          difference between global-route and extracted
                                     parasitics
sign-off                 0           
=======================  ==========  ===============================================

The 25 ps after global routing matches the movement that the worst 1,000
endpoints may show between that checkpoint and sign-off. The per-layer R and
C for the stages before routing are correlated to extraction so that this
holds.

Grant table depth
~~~~~~~~~~~~~~~~~

A bank starts a grant every two cycles at most. An entry lives from the grant
start, one cycle to the port, the feedback round trip outside the block of up
to 60 cycles, and about 3 cycles to apply the feedback, which is 64 cycles.
That is 32 grants, so the table has 32 entries. A longer round trip lowers
the grant rate but loses nothing, because a full table stops the bank's
grants.

Output FIFO depth
~~~~~~~~~~~~~~~~~

The merge allows a bank's grant in the cycle before the bank's frame. It then
counts the registered FIFO occupancy, which does not yet see a pop in the same
cycle, and the grant it allowed a cycle earlier, which is not pushed yet. At
the full rate with ``gnt_ready`` high that is one entry on offer at the head
and one grant on its way, so the new grant takes a third place. The fourth
place stays free in that state, so the rule that reserves the last place only
comes into play once the scheduler falls behind. A deeper FIFO would only
hold grants longer before the scheduler sees them. A trial with 8 places gave
79.8% of the ready cycles a grant at 90% random ready, against 79.4% with 4.

Port budgets
~~~~~~~~~~~~

Each budget is the delay outside the block, so the path inside from the pin
to the first register, or from the last register to the pin, has the rest.

=================  ======  ==============  ====================================
Interface          Budget  Inside (ps)     Path inside
=================  ======  ==============  ====================================
backlog            390 ps  454             pin to ``esh_event_in`` register
feedback           350 ps  494             pin to ``esh_event_in`` register
grants             430 ps  414             FIFO head to pin, pin to FIFO pop
ring               1.6 ns  2,375           pin to ring node register, both ways
scan, shift mode   4 ns    5,975           pin to the first and from the last
                                           flop of a chain
=================  ======  ==============  ====================================

The inside figures are the period (869 ps, 4 ns for the ring and 10 ns in
shift mode) less the budget and 25 ps of uncertainty. Port registers sit
beside the south-edge pins and are fed from one branch of the clock tree, so
their skew stays small against the budget, which counts from the mean clock
arrival at the port registers.

Floorplan
---------

The outline is a 2:1 rectangle with the long edge south. At 62% utilization,
with about 10,000 um2 of synthesized cells (planned, about 80,000 cells) and
11,350 um2 of macros, the core needs 21,350 / 0.62 = 34,440 um2. A 2:1 core
of that area is 262 x 131 um, which rounds up to a die of about 265 x 132 um.
The floorplan script repeats this sum on the synthesized netlist, counting
each flop at the size of its scan flop, so the die follows the real cell area.
The first floorplan of the full netlist measured 13,088 um2 of cells on that
count, 31% over the planned figure, and gave a die of 284.0 x 142.0 um.
A 166.6 um macro can't stand upright in 132 um, so each tunnel-state SRAM lies
east to west.

The drawing shows the first floorplan, with the height of each macro row in
um.

::

   y=142 +----------------------------------------------------------------+  ring, tick, clocks, resets
         |        10 10 10 10 9 9 8e 7+8o  7+8o 8e 9 9 10 10 10 10        |  heap macros
         |          bank 0 deep levels        bank 1 deep levels          |
   y~70  |[ bank 1 tunnel state, pins south    ]                          |
         |              prof1     flop levels, roots, merge,              |
         |                        grant tables, eligibility,              |
         |                        ring node, config agent   prof0         |
   y~10  |                          [ bank 0 tunnel state, pins north    ]|
   y=0   +----------------------------------------------------------------+  bl0 bl1 fb0 fb1 gnt

Data flows from the south edge to the roots in the middle strip, and the heap
levels climb north, with bank 1 a mirror image of bank 0 about the centre line.
The sixteen heap macros stand in one north row (16 x 8.36 = 134 um wide) in
back-to-back pairs, each bank running from its deepest level at the outer end
to the shared level 7 macro next to the centre. Each pin edge faces a channel
of level logic, and each bank's levels 8 to 10 sit within about 74 um of each
other.

The root prefetch is on the grant loop, so both tunnel-state SRAMs put their
read-data end at the centre, where the roots and the merge sit. A quarter turn
brings the read-data pins to the west end of bank 0's macro (R270) and to the
east end of bank 1's (R90). Bank 0's macro therefore lies along the south edge
against the east side with its pins north, and bank 1's lies at 42% of the
core height against the west side with its pins south, so both pin edges face
the root strip between them. Each profile SRAM sits in that strip opposite the
middle of its tunnel state's write-data pins, because the multiply that it
feeds writes there.

The wide ports form one central group on the south edge. From west to east
the groups are ``bl0``, ``bl1``, ``fb0``, ``fb1`` and ``gnt``, in the pin order
of the queue manager and the egress scheduler. Ring, tick, clock and reset
pins are on the north edge, scan inputs on the west edge and scan outputs on
the east edge.

The turned 2048x39 macros were the open question of this floorplan. In the
first routing trial the global router reached all their pins and the grid
joined all their supply pins. Their pin edge faces north or south, so M4
can't enter a pin along its own direction, and every access is a V4 via whose
M4 enclosure overhangs into the macro's M4 obstruction. With the kit's LEF
the detailed router leaves one such violation at each of their 184 signal
pins. A run-time copy of the LEF whose M4 obstruction and supply stripes stop
0.2 um short of the pin edge clears them. The technology setup writes that
copy and sign-off reads it. It assumes a pin access clearance that the
production abstract of the macro must confirm.
The heap macros are placed with their M4 pins midway between M5 tracks, so
that the router enters them along M4. That alone cleared their pin edges, and
their channels stay 5 um wide, which keeps the deep levels close.

Spare cells
~~~~~~~~~~~

A metal-only change after tape-out takes its gates from spare cells, so the
layout places clusters of them right after the power grid, before any logic
cell. A cluster holds the cells below, 1.55 um2 in three rows of about 2 um.

==================  =====  ========
Cell                Count  Function
==================  =====  ========
``INVx2``           2      inv
``BUFx4``           1      buf
``HB1xp67``         1      hold
``NAND2x1``         2      nand2
``NOR2x1``          2      nor2
``AOI22x1``         1      aoi22
``OAI22x1``         1      oai22
``XOR2x1``          1      xor2
``SDFHx1``          1      flop
``TIELOx1``         1      tielo
``TIEHIx1``         1      tiehi
==================  =====  ========

The tie-low cell drives every gate input and the flop's D, and every gate
output is open. The flop takes ``clk`` and ``scan_en`` and is stitched into
the chains like any other register, so it gets its own clock tree leaf and
is covered by scan shift. Cluster centres lie on a 19 um lattice, which gives
one cluster for about 390 um2 of rows. A site over a macro, its halo or a
channel is left out. In the root strip between the tunnel-state macros only
every second column keeps its cluster, because the grant loop's worst paths
run along those rows. The two-bank block gets 69 clusters (107 um2) and the
derivative 59 (91 um2), which adds 0.27 and 0.26 points of utilization.

The two tie cells of each bit of the ID's metal revision are fixed side by
side on one row, next to the read logic that the bit feeds, so that a metal
change can move the bit's net from one to the other.

One-bank derivative
~~~~~~~~~~~~~~~~~~~

``kedah_esh_b1`` uses the same rule on its own netlist. Its first synthesis
counts 10,493.9 um2 of cells at scan flop size and 11,075.2 um2 of macros
(fifteen 128x64 heap macros, two tunnel-state macros and one profile macro),
so the core needs 34,788.8 um2. With the 1.08 um margin and whole rows, that
gives a die of 267.30 x 133.65 um with 487 rows of 4,910 sites, at 61.9%. The
outline is frozen in the block's layout settings like the two-bank one.

The one bank holds levels 8 to 11 in SRAM, with 1, 2, 4 and 8 macros. They
stand in one north row ordered by level, in back-to-back pairs as in the
two-bank block. An odd count leaves the single level 11 macro at the west end
with its back to the core edge, and the row runs east to the level 8 macro,
whose pin edge faces the flop levels. The row is 161 um long, so its shallow
end lies 29.6 um east of the die centre. Each channel then serves the pins of
one level only.

Both tunnel-state macros belong to bank 0 and take the places of the
two-bank pair: one R270 along the south edge against the east side and one
R90 against the west side at 42% of the core height, with both read-data
ends toward the root strip between them. The profile macro stands where the
placement puts the eligibility unit, west of the south macro (centred at
x = 80 um). Pins, grid and scan chains are those of the two-bank block
without the ``bl1`` and ``fb1`` groups.

The derivative's die is 9 um lower than the two-bank block's, so with the
same bump rows its third VSS row would fall off the die and its north third
would hang on two rows (4.32% drop on VSS at sign-off). It is placed on the
chip's bump lattice with its lowest VDD row 4.5 um above its origin instead of
12.5 um, which gives each rail three rows (layout setting
``bump_first_row``).

Power grid
----------

The supply is 0.70 V at the typical corner. The grid has M1 and M2 rails
along the cell rows, M5 and M6 straps over the core and over each macro, and
an M8 and M9 mesh for power only. M7 carries signals. For a turned macro the
M4 supply stripes run north to south, so M6 crosses them with stacked vias,
and the M8 straps reach them by stacked vias too. The block is fed at the
gateway's bump sites, one for each rail every 50 um (VDD at 12.5 + 50i um,
VSS at 37.5 + 50j um in both axes). We take each bump's pad as 16 um square,
landing on every M9 strap of its net that lies wholly under it, and give the
sign-off IR analysis points on those straps every 2 um along the pad
(``make power-sources`` writes them from the grid).

=======  ================================  ===========  ==========
Layer    Use                               Width (um)   Pitch (um)
=======  ================================  ===========  ==========
M1, M2   rails along the row boundaries    0.018        0.54
M5       vertical straps                   0.216        2.7
M6       horizontal straps                 0.288        5.4
M8, M9   mesh, power only                  2.0          6.0
=======  ================================  ===========  ==========

The pitch is that of a VDD and VSS pair. With M5 straps every 2.7 um (10
cell rows) no segment of the thin rails is longer than 1.35 um to a stack. The
mesh reaches the M5 straps by stacked vias where an M8 strap crosses them,
because M7 is kept for signals. The grid leaves M5 off the turned
tunnel-state macros, since it runs along their pins, so without the stacks
from M4 to M8 their whole current would run along the M6 straps over the
166 um of the macro to the M5 straps beyond its ends. The M8 and M9 straps
are at the 2 um that the layers allow.

Static drop must stay within 3% per rail (21 mV). The estimated power at the
workload is below.

===================================  =====  ===========
Source                               Count  mW
===================================  =====  ===========
two-port macros at 1.5 mW            16     24.0
``fakeram7_2048x39`` at 3 mW         2      6.0
``fakeram7_64x28`` at 0.5 mW         2      1.0
logic and clock tree (planned)              20
total                                       51
===================================  =====  ===========

That is about 73 mA per rail. Sign-off measures 178 mW at the workload,
because it takes each macro's power from the macro model's Liberty (6.2 mW for
a two-port macro) and adds the estimate above to it. The macros then draw
145 mW, 125 mW of it in the sixteen two-port macros along the north edge, and
the grid is sized for that: the drop is 2.4% on each rail (run record "Static
IR drop and the power grid").

Measured so far
---------------

The first placement and routing trial measured the figures below, with ideal
clocks at the slow corner. Clock tree, hold repair, the fast corner and
sign-off extraction were not run.

==============================  ================  ====================
Figure                          Planned           First trial
==============================  ================  ====================
die (um)                        265 x 132         284.04 x 142.02
utilization at the floorplan    62%               61.9%, 64.3% after
                                                  repair
setup slack after placement     70 ps guard band  108 ps, 18% SLVT
global-route overflow           none              none, 14.8% usage
==============================  ================  ====================

The worst placed paths are the level step of the derivation above, from level
7 read data (240 ps with the 10% derate) through about twenty gates into the
level 6 registers. With SLVT cells barred they ended 25 ps short of the guard
band, and placement repair now uses SLVT cells, 18% of the instances against
the limit of 35%. The port
budgets, the power and the IR drop stay planned until the run records give
measured values, and the SRAM-based figures remain estimates even then.

RTL freeze and outline
----------------------

The RTL was frozen at commit 015fa02. At freeze, synthesis (``make synth``)
gave 71,642 cells (sign-off's count, buffers and ties aside) and 22,802.5 um2
with the macros, of which 11,350.2 um2 are the 20 macros and 11,452.3 um2
standard cells. From there on an RTL change needs a reason from a report, a
review or a failing test, recorded in ``runs/``.

The first change, at commit 09c7b9e, followed a testbench run that failed: a
backlog event could wait 21 cycles and more against the specified 20 (runs
record "Write room and the bounded wait", design review row 21). Synthesis
then gave 72,293 cells by sign-off's count and 22,876.6 um2 with the same
macros. The outline at 62% utilization of that netlist, 285.12 x 142.56 um
with the core from (1.08, 1.08) to (284.04, 141.48) um, is frozen. The
floorplan takes it from ``flow/blocks/kedah_esh.tcl``, the floorplan check
holds the layout to it, and sign-off's goal holds the die to 40,650 um2.

The derivative's outline was frozen from its first netlist (commit 2a0b2ba)
by the same rule: 10,493.9 um2 of cells at scan flop size and 11,075.2 um2 of
macros at 62% give 267.30 x 133.65 um with the core from (1.08, 1.08) to
(266.22, 132.57) um, in ``flow/blocks/kedah_esh_b1.tcl``, and its sign-off
goal holds the die to 35,730 um2. The configuration index fix that followed
(runs record "Block ID and idle-check interval at one bank") left the
outline as it was.

The second change, at commit fd6a2df, puts clock gates on the data
registers that are clocked in every cycle but written in few: the grant
table, write buffer, insert queue, event counter and grant FIFO entries and
the held root word (section "Clocks, resets and modes"). Its reason is the
power report of release 1.3 (runs record "Power of release 1.3"). Synthesis
gives 71,931 cells and 22,779.1 um2 at two banks and 50,832 cells and
19,928.1 um2 at one, inside both frozen outlines.
