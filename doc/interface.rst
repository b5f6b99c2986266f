KEDAH-ESH interface specification
=================================

KEDAH-ESH shapes the egress of one 800 Gb/s pipe, tunnel by tunnel. The queue
manager tells the block when a tunnel becomes backlogged and, after each grant,
the length of the tunnel's new head packet. The block keeps each backlogged
tunnel in a heap keyed on the time at which it may send next, and grants the
earliest eligible tunnel to the egress scheduler, up to one grant per cycle.
Shaping profiles and per-tunnel settings are written over the chip's
configuration ring.

Tunnels are split between two banks by the parity of their ID. Bank 0 serves
the even IDs on ``bl0`` and ``fb0``, bank 1 the odd IDs on ``bl1`` and ``fb1``.
Inside a bank a tunnel is known by its index, ``id[11:1]``. Legal tunnel IDs
are 0 to 4093, so each bank holds at most 2,047 tunnels. A bank can start a
heap operation every second cycle, bank 0 in even cycles and bank 1 in odd
ones, and these two-cycle periods are the frames of the bank.

This specification describes the two-bank block ``kedah_esh``
(``BANKS`` = 2). The one-bank derivative ``kedah_esh_b1`` contains the same
block with ``BANKS`` = 1 and has no ``bl1`` or ``fb1`` ports. In it, ``bl0``
and ``fb0`` carry all tunnels and no parity check is made, a tunnel's index
is its whole ID, the bank holds up to 4,094 tunnels in a heap of 12 levels,
the grant rate is one every two cycles, the ``ID`` register reads 0x4B450101,
and the registers of bank 1 answer with an error. Every other rule of this
specification holds for both blocks, with bank 0 standing for the one bank.
Where a rule names ``bl1``, ``fb1`` or bank 1, it does not apply to the
derivative. ``kedah_esh`` built with ``BANKS`` = 1 keeps the ``bl1`` and
``fb1`` ports, ignores their inputs and holds ``bl1_ready`` and ``fb1_ready``
low.

Ports
-----

The budget of a core port is the delay spent outside the block, measured from
the mean clock arrival at the port registers. It applies to both directions of
the interface. ``bl``, ``fb`` and ``gnt`` outputs are driven from registers and
do not depend on a same-cycle input.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 8 14

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``bl0_valid``, ``bl0_data``
     - in
     - 1, 28
     - ``clk``
     - south
     - 390 ps
   * - ``bl0_ready``
     - out
     - 1
     - ``clk``
     - south
     - 390 ps
   * - ``bl1_valid``, ``bl1_data``
     - in
     - 1, 28
     - ``clk``
     - south
     - 390 ps
   * - ``bl1_ready``
     - out
     - 1
     - ``clk``
     - south
     - 390 ps
   * - ``fb0_valid``, ``fb0_data``
     - in
     - 1, 28
     - ``clk``
     - south
     - 350 ps
   * - ``fb0_ready``
     - out
     - 1
     - ``clk``
     - south
     - 350 ps
   * - ``fb1_valid``, ``fb1_data``
     - in
     - 1, 28
     - ``clk``
     - south
     - 350 ps
   * - ``fb1_ready``
     - out
     - 1
     - ``clk``
     - south
     - 350 ps
   * - ``gnt_valid``, ``gnt_id``
     - out
     - 1, 12
     - ``clk``
     - south
     - 430 ps
   * - ``gnt_ready``
     - in
     - 1
     - ``clk``
     - south
     - 430 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - north
     - 1.6 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - north
     - 1.6 ns
   * - ``tick``
     - in
     - 1
     - none (toggle)
     - north
     - synchronized
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - 
     - north
     - 
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     - synchronized to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - synchronized to ``ring_clk``
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 17
     - shift mode
     - west
     - 4 ns in shift mode
   * - ``scan_out``
     - out
     - 17
     - shift mode
     - east
     - 4 ns in shift mode

The south edge carries the port groups from west to east in the order
``bl0``, ``bl1``, ``fb0``, ``fb1``, ``gnt``, which is the pin order of the
queue manager and the egress scheduler. ``scan_en`` is 0 in the functional
mode. Scan chain 16 runs on ``ring_clk``, chains 0 to 15 on ``clk``.

Handshakes and event words
--------------------------

Each core interface is a valid/ready handshake on ``clk``. A transfer takes
place at a rising edge where both valid and ready are high. Once the sender
asserts valid it must keep valid high and the data stable until the transfer.
Ready can be low in any cycle.

A ``bl`` or ``fb`` port offers ready at most in every second cycle, and a
bank's ``bl`` and ``fb`` ports offer it in alternate cycles, so the four
readies are not all high together. This gives each bank at most one backlog
event and one feedback event every two cycles.

Backlog and feedback events use one 28-bit word.

============  ======  =====================================================
Field         Bits    Meaning
============  ======  =====================================================
``length``    27:12   bytes of the tunnel's head packet, unsigned
``id``        11:0    tunnel ID
============  ======  =====================================================

A grant carries the 12-bit tunnel ID on ``gnt_id``.

Time and eligibility
--------------------

The timer keeps a 32-bit time (``time32``) in ticks. ``tick`` is an
asynchronous toggle: each change of its level, in either direction, is one
tick. It may change at most once in four ``clk`` cycles. A tick is seen in
``time32`` within four cycles of the toggle. ``now`` is ``time32[17:0]``. The
level of ``tick`` when the core reset ends is the starting level, so no tick is
counted for it.

Heap keys are 18-bit times compared by wrapping difference. Key ``a`` is
earlier than key ``b`` when ``(a - b) mod 2^18`` is 2^17 or more. A tunnel is
eligible when its key is not later than ``now``. Keys are kept in a window
from ``now - 2^15`` to ``now + 2^16``. While either bank's root key lags
``now`` by 2^15 or more, that is ``(now - key) mod 2^18`` lies from 2^15 to
2^17 - 1, the timer stops: ticks are counted in ``DROPPED_TICKS`` instead of
``time32``, and ``STATUS`` bit 1 is set. The hold follows a change of the
roots within two cycles, so a tick seen in those cycles may go either way.

Full 32-bit times compare in the same way on 32 bits. ``later(a, b)`` is ``a``
unless ``b`` is later than ``a``. A tunnel that stays idle for very long is
kept within 2^30 ticks of ``time32``: when the block finds an idle tunnel's
``next`` more than 2^30 behind ``time32``, it sets ``next`` to
``time32 - 2^30``.

Each bank checks its idle tunnels one index after another, in read slots that
nothing else uses, and forces a check at least once every 2^(31 - b) ``clk``
cycles, where b is the number of index bits (2^20 cycles with two banks and
11 index bits, 2^19 with one bank and 12). A full pass over the 2^b indexes of
a bank therefore takes at most 2^31 cycles. At the fastest tick, one every
four cycles, that is 2^29 ticks, so an idle ``next`` is checked again before
it falls from 2^30 to 2^31 ticks behind ``time32``.

Each tunnel uses one of the bank's 64 profiles. A profile word has two fields.

==========  ======  ==========================================================
Field       Bits    Meaning
==========  ======  ==========================================================
``cost``    27:12   ticks per byte, unsigned fixed point u4.12
``burst``   11:0    ticks of credit that an idle or late tunnel may start with
==========  ======  ==========================================================

A packet of ``L`` bytes (the full 16-bit event length) is charged

    charge(L) = min(ceil(L x cost / 2^12), 2^15 - 1) ticks.

For example, with ``cost`` = 0x1800 (1.5 ticks per byte) a 1,001-byte packet is
charged ceil(1,501.5) = 1,502 ticks, and with ``cost`` = 0xFFFF a 9,000-byte
packet is charged 32,767 ticks, the saturated value.

The state of a tunnel is ``next`` (the key the tunnel takes at its next grant),
the stored ``length`` of its head packet, its ``profile`` number and
``in_heap``. The stored length is ``min(L, 16383)`` and is 0 when the tunnel is
empty. While a tunnel is idle (``in_heap`` = 0) the length field holds
``next[31:18]``, so the block keeps ``next`` as a full 32-bit time. The
updates below use ``time32`` of some cycle between the event's transfer and
the write of the new state. The new state is written within 12 cycles of a
feedback's transfer and within 5 cycles of a backlog event's state read, and
a tunnel that the event inserts enters the heap within 4 cycles of that write.

Backlog events
--------------

The queue manager sends a backlog event when a tunnel's queue goes from empty
to not empty. The event carries the length of the new head packet.

An event is first checked at the port. It is dropped and counted, in this
order of precedence, when:

1. ``length`` is 0 (counter ``zero_length``),
2. ``id[0]`` is not the bank number of the port (``wrong_parity``),
3. ``id`` is 4094 or 4095 (``bad_id``).

Exactly one counter is incremented for a dropped event. A dropped event is
still a transfer, and the port can take the next event two cycles later.

A legal event for tunnel T is held while T has an outstanding grant, that is a
grant whose feedback has not yet been applied, counting a feedback already
accepted at ``fb``. While the event is held, the port's ready stays low, so
later backlog events of that bank wait too. When the feedback has been applied
the event is handled as below against the tunnel's new state.

=====================================  ====================================================
State of T                             Result
=====================================  ====================================================
idle (``in_heap`` = 0)                 ``base = later(next, time32 - burst)``, T is inserted
                                       with key ``base[17:0]``,
                                       ``next = base + charge(L)``, length stored,
                                       ``in_heap`` = 1
in heap, length 0 (empty, not yet      ``next = later(next, time32 - burst) + charge(L)``,
removed at the root)                   length stored, key unchanged
in heap, length not 0                  duplicate, dropped and counted (``duplicate``)
=====================================  ====================================================

A backlog event that is not held gets its state read within 8 frames of its
bank (16 cycles). Outside reset and the sweep the port is ready again within
20 cycles of a transfer, unless the event is held, and within 22 cycles of
the transfer of the feedback that releases a held event.

Feedback
--------

For every grant the queue manager sends exactly one feedback event on the
bank's ``fb`` port, with the length of the tunnel's new head packet, or 0 when
the tunnel has gone empty. Feedback of one bank must come in the order of that
bank's grants, in any cycle after the grant's transfer. The queue manager must
not make feedback wait on a backlog transfer.

Every packet must be announced exactly once, by a backlog event or by a
feedback. A feedback reports the queue as it was when the granted packet left
it, and a packet that arrived at an empty queue after that is announced by its
backlog event only. For example, when a backlog event for T still waits at the
``bl`` port as T's feedback is formed, the feedback reports length 0.
Otherwise the packet is announced twice and the tunnel gets a grant for a
packet that is no longer queued.

The bank keeps up to 32 outstanding grants in its grant table. Each entry
holds the tunnel, the key given at the grant as a full 32-bit time
(``key_given``), the profile number and whether the tunnel has been removed
from the heap since. Feedback for tunnel T is applied when T is the tunnel of
the oldest entry. Otherwise, and when the table is empty, the feedback is
dropped and counted (``unmatched``). A wrong-parity ID or an ID of 4094 or 4095
is unmatched too, because no grant carries it.

Feedback of length ``L`` sets ``base = later(key_given, time32 - burst)``, with
``burst`` from the profile in the entry. The entry then leaves the table.

=====================  ===========  ===========================================
Entry                  ``L``        New state of T
=====================  ===========  ===========================================
not removed            more than 0  ``next = base + charge(L)``, length stored
not removed            0            ``next = base``, length 0, stays in the heap
                                    until it reaches the root
removed                more than 0  inserted with key ``base[17:0]``,
                                    ``next = base + charge(L)``, length stored
removed                0            idle, ``next = base``
=====================  ===========  ===========================================

Because ``key_given`` is a 32-bit time, a feedback that arrives after a long
stall of the scheduler starts the next charge from ``time32 - burst`` and can't
take an old key for a future time.

Outside reset and the sweep, a ``fb`` port accepts an event within 8 cycles
of the previous transfer and within 2 cycles of the rise of its valid,
whichever is later, whatever the backlog port and ``gnt_ready`` do.

Grants
------

At its root each bank looks at the tunnel R with the earliest key. Of
tunnels with equal keys the one with the lowest ID comes first.

* R is backlogged (length not 0), eligible and has no outstanding grant: the
  bank grants R and re-keys it to ``next``. The grant enters a four-entry
  output FIFO and a grant table entry is made.
* R is empty (length 0): R is removed from the heap, its ``in_heap`` is
  cleared and its ``next`` is kept as a 32-bit time.
* R still has an outstanding grant: R is removed, its ``in_heap`` is cleared
  and its grant table entry is marked removed. Its feedback inserts it again.

A root as in the first case is granted in its bank's next frame unless an
insert waits, the frame is kept for a backlog read, configuration access or
idle check that has waited 7 frames or more, the grant table holds 32
entries, the output FIFO has no place left for the grant, an event for R waits
at the bank's ports, or an event, configuration access or idle check of R is
still in progress in the bank.

``gnt_valid`` and ``gnt_id`` come from the head of the output FIFO and stay
stable until the transfer. ``gnt_ready`` can fall in any cycle and no grant is
lost, because a bank starts a grant only when the FIFO has room for all grants
already in flight. When room is left for exactly one more grant, the place is
reserved for the earlier root. A bank then skips its turn if the root that the
other bank could grant one cycle earlier has an earlier key than its own,
whether that root was granted or not. With equal keys the order is free. With
``gnt_ready`` high every second cycle and both banks backlogged with the same
number of tunnels of one profile, each bank therefore gets between 40% and 60%
of the grants over any 1,000 cycles.

Grants of one bank leave in the order in which the bank started them. A
tunnel is not granted while it has an outstanding grant, and each granted
tunnel had a stored length other than 0 and an eligible key when the bank
started the grant.

With both banks backlogged, ``gnt_ready`` high, each feedback returned within
60 cycles of its grant and no root waiting for its own feedback, the block
gives one grant per cycle. The workload run measures 1,000 grants in each
window of 1,000 cycles once the pipeline is full, and reports the figure
``grants_per_kcycle``.

Configuration ring
------------------

The ring runs on ``ring_clk`` with an 8-bit data path. A packet is 8 bytes on
8 consecutive cycles with ``ring_in_valid`` high, and at least one idle cycle
separates two packets. The master must send each packet whole.

======  ===========================================================
Byte    Content
======  ===========================================================
0       hop count
1       opcode
2, 3    word address, byte 2 is the high byte
4 to 7  data, byte 4 is the most significant
======  ===========================================================

==========  ===========================================================
Opcode      Meaning
==========  ===========================================================
0x01        write request
0x02        read request (data bytes are ignored)
0x81        write done, carries the request's data unchanged
0x82        read data
0x83        error, carries the request's address and data unchanged
==========  ===========================================================

A request (0x01 or 0x02) with hop count 0 is taken by this node. A request
with a larger hop count is forwarded with the count decreased by one.
Responses and all other opcodes are forwarded unchanged. Forwarding keeps the
bytes of a packet on consecutive cycles, and a byte sampled at ``ring_in_*``
at one ``ring_clk`` edge is sampled by the next node 4 edges later.

A taken request is answered with one response packet of hop count 0 and the
request's address, sent once the access in the core has finished. The
response waits for 4 idle cycles at ``ring_in_*``, so it does not overlap a
forwarded packet, and packets that pass with shorter gaps delay it without
bound. Outside a core reset and the sweep, and with no other packet reaching
the node until it starts, the response starts within 64 ``ring_clk`` cycles
of the request's last byte, also while grants run at the full rate.

Profile words and tunnel registers are held in the bank's SRAMs. A bank
takes such an access in the cycle after the request reaches it, and a
profile word access reads in the first of the bank's next three slots B that
no backlog read or idle check at the end of its wait takes. A tunnel access
reads the tunnel-state SRAM in slot B, which the root prefetch takes in every
frame at the full grant rate, so the bank counts the frames in which the
access waits and keeps the eighth free of a grant and a removal. An access to
a tunnel with no event, feedback or insert of its own in flight, and no legal
backlog event of its own waiting unheld at the ``bl`` port, therefore reads
within 9 frames of its bank (18 ``clk`` cycles), whatever the traffic at the
``bl``, ``fb`` and ``gnt`` ports and whatever writes for other tunnels are in
flight. The ninth frame covers a backlog read that reaches the end of its wait
in the same frame, because that read comes first. An access to a tunnel with
a job of its own in flight also waits until that job has written the tunnel's
state and its insert has entered the heap, and one whose tunnel has such a
backlog event waiting gives way to that event.

With no other packet on the ring, and with the core done with any request that
a ring reset cut short, the response to a bank access starts within the sum of
the parts below after the edge that samples the request's last byte. The
synchronizers are counted at their longest.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Clock
     - Cycles
   * - node input to request level, and acknowledge synchronizer to the
       first response byte at the next node
     - ``ring_clk``
     - 10
   * - request synchronizer, agent, bank handshake, read pipeline and
       acknowledge
     - ``clk``
     - 10
   * - bank wait for the read (profile word, or tunnel without traffic of
       its own)
     - ``clk``
     - 0 to 18

The response leaves on a ``ring_clk`` edge, so at the rated clocks (``clk``
0.869 ns, ``ring_clk`` 4 ns) a bank access whose read waits the full 18
cycles is answered within 10 + floor(28 x 0.869 / 4) = 16 ``ring_clk``
cycles of the request's last byte, and one that reads at once within 12.

The master keeps one request in flight. A request with hop count 0 that
reaches the node while it still serves one is dropped without a response and
counted in ``RING_BUSY_DROPS``, and a request with a larger hop count is still
forwarded. The node also drops and counts any packet whose first byte is
sampled at ``ring_in_*`` from 2 cycles before to 4 cycles after the edge at
which the next node samples the first byte of the node's own response. A
packet that starts earlier is forwarded whole, or dropped whole if it is a
request with hop count 0, and the response waits for the gap after it. One
that starts later is handled as usual, so a request that a one-hop master
sends as soon as it has the response is taken.

Register map
------------

Addresses are 16-bit word addresses and all registers are 32 bits wide.
Unused bits read as 0 and are ignored on a write. A read or write of any
address not in the table, a tunnel ID of 4094 or 4095, or a write to a
read-only register, gets an error response.

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 12 38

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B450001
     - block identifier (see below), 0x4B450101 in the one-bank derivative
   * - 0x0001
     - ``STATUS``
     - RO
     - 0
     - bit 0 init sweep done, bit 1 timer held
   * - 0x0002
     - ``TIME``
     - RO
     - 0
     - ``time32``
   * - 0x0003
     - ``DROPPED_TICKS``
     - RO
     - 0
     - ticks dropped while the timer was held
   * - 0x0004
     - ``RING_BUSY_DROPS``
     - RO
     - 0
     - packets dropped by the node (see Configuration ring)
   * - 0x0010 + 8b + k
     - bank b counter k
     - RO, write clears
     - 0
     - see the counter table
   * - 0x0100 + 64b + p
     - bank b profile p
     - RW
     - 0
     - [27:12] ``cost``, [11:0] ``burst``
   * - 0x1000 + id
     - tunnel profile
     - RW
     - 0
     - [5:0] profile number
   * - 0x2000 + id
     - tunnel status
     - RO
     - 0
     - [20] ``in_heap``, [19:14] profile, [13:0] stored length field
       (``next[31:18]`` while idle)
   * - 0x3000 + id
     - tunnel next
     - RO
     - 0
     - [17:0] ``next``

``ID`` holds three fields. Bits 31:16 read 0x4B45 in every version of the
block. Bits 15:8 give the configuration, 0x00 for two banks and 0x01 for one,
so software takes the register map from them. Bits 7:0 give the metal
revision, 0x01 in this release, which a metal-only change of a taped-out block
raises. Software must accept any revision with a known configuration.

Bank counters are 32 bits and wrap. A write of any value clears the counter.

===  ====================  ===================================================
k    Counter               Counts
===  ====================  ===================================================
0    ``zero_length``       backlog events of length 0
1    ``wrong_parity``      backlog events with an ID of the other bank
2    ``bad_id``            backlog events for ID 4094 or 4095
3    ``duplicate``         backlog events for a tunnel that is backlogged
4    ``unmatched``         feedback events that match no outstanding grant
5    ``grants``            grants started by the bank
===  ====================  ===================================================

``DROPPED_TICKS`` and ``RING_BUSY_DROPS`` are 32 bits and wrap. ``STATUS``
bit 0 reads 1 whenever a request can be served, because requests wait for the
end of the sweep.

A write to a profile word is used by each charge whose profile read comes
after the write, and by all events accepted after the write's response. A
write to a tunnel's profile number also updates that tunnel's entries in the
grant table and any feedback for it that is being computed, so the next
feedback stores the new number. It changes no ``next`` already computed.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted low and are asynchronous at the
pins. Each is synchronized in its own domain and acts as a synchronous reset,
three clock edges after the pin changes. ``rst_n`` must stay low for at least
8 ``clk`` cycles, and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles. The
other clock may be running or stopped.

A core reset clears the heaps, grant tables, output FIFO, timer, ``DROPPED_TICKS``
and the bank counters. When it ends, the block sweeps all SRAMs. The sweep
writes all tunnel states idle with ``next`` 0 and profile 0, and all profile
words to 0. It takes 2,048 cycles. From three edges after ``rst_n`` falls until
the sweep ends, ``bl0_ready``, ``bl1_ready``, ``fb0_ready``, ``fb1_ready`` and
``gnt_valid`` are low. Events accepted in the cycles before the reset takes
effect are lost, and so are grants still in the FIFO. Each port's ready is
first high 2,048 to 2,060 cycles after ``rst_n`` rises, counted in ``clk``
edges from the first edge after ``rst_n`` rises to the first edge at which
the ready is high. Ring requests wait until the sweep ends, and their
response starts within 64 ``ring_clk`` cycles of its end. A request that the
core had answered when the reset began gets its response during the reset,
and a write that it made is swept. One that it had not answered is served
after the sweep, so a write may take effect twice, which has the same result
as once. One answered less than a ``ring_clk`` cycle before the reset takes
effect may go either way. A core reset alone leaves the ring node forwarding
packets.

A ring reset clears the ring node and ``RING_BUSY_DROPS``. From three
``ring_clk`` edges after ``ring_rst_n`` falls until the reset ends,
``ring_out_valid`` is low and incoming packets are lost. The reset ends at
the first rising ``ring_clk`` edge at which ``ring_rst_n`` is high. The node
takes a packet whose first byte is sampled at that edge or later, and ignores
in full a packet that started earlier. A request whose response was not sent
when the reset began is cut short. It may be performed, also after the reset
has ended, or not at all, and gets no response. The node takes the next
request even while the core still holds the one cut short, and answers it
with its own result once the core is done with that one, so with ``clk``
stopped its response waits until ``clk`` runs. A ring reset alone leaves the
core running, with grants and feedback unaffected.

After a core reset alone, the queue manager may still send feedback for
grants made before the reset. Each such event finds an empty grant table and
is dropped and counted as unmatched.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Backlog and feedback for one tunnel in the same cycle
     - The feedback is applied first, then the backlog event is handled
       against the new state.
   * - Backlog event for a tunnel with an outstanding grant, before its
       feedback
     - The event is held until the feedback is applied, then handled. If the
       feedback carried a length other than 0, the event is a duplicate.
   * - Backlog event for a tunnel that is backlogged
     - Dropped and counted as ``duplicate``.
   * - Remove-top of an empty root against a backlog event for that tunnel
     - Events for one tunnel take effect in arrival order, and the order of
       the two is free. If the removal is first, the event finds the tunnel
       idle and inserts it with key ``later(next, time32 - burst)``. If the
       event is first, the root is no longer empty and keeps its key. Either
       way the tunnel is in the heap exactly once, and a read of its status
       before its next grant shows ``in_heap`` 1 and the event's stored
       length.
   * - Feedback that matches no outstanding grant
     - Dropped and counted as ``unmatched``, also after a core reset alone.
   * - Profile number write against an outstanding grant of the tunnel
     - The write updates the grant table entry, so the feedback keeps the new
       profile. The charge of that feedback uses the new profile.
   * - Profile word write against a charge in progress
     - The order is free. A charge uses the old or the new word, and all
       events accepted after the write's response uses the new one.
   * - Configuration access while grants run at full rate
     - A tunnel access without traffic of its own reads within 9 frames of
       the bank, because the eighth frame of its wait carries no grant.
   * - Counter write against a counted event in the same cycle
     - The order is free. The counter reads 0 or 1 afterwards.
   * - Backlog event for ID 4094 or 4095 (a 2,048th tunnel in one bank)
     - Dropped and counted as ``bad_id``.
   * - ``gnt_ready`` falls in any cycle
     - No grant is lost or duplicated.
   * - ``gnt_ready`` high every second cycle
     - The last free FIFO place goes to the bank with the earlier eligible
       root.
   * - Feedback after a long stall of the scheduler
     - The next charge starts from ``later(key_given, time32 - burst)`` on
       32-bit time, so it starts from ``time32 - burst``.
   * - Two heap operations of one bank on one SRAM
     - They do not meet: the bank starts one operation every two cycles
       and forwards all writes still in flight into its reads.
   * - Tick toggle during the timer hold
     - The tick is counted in ``DROPPED_TICKS`` and ``time32`` is unchanged.
