Rehearsal ECO r1
================

``r1`` is a rehearsal of the metal-only ECO flow on the release layouts of
both blocks. It is not released function: no build of the base reads it, and
the base RTL, testbench and specification stay as they are. It raises the
metal revision and adds one status bit, so that each kind of edit that a real
fix needs is exercised once: a revision net moved to its other tie, a spare
flop taken into the function while it stays in its scan chain, new gates on
spares of four types, and a pin of the base logic moved to a new net.

Change
------

``ID`` bits 7:0 read 0x02. ``STATUS`` bit 2 reads 1 once the timer has been
held (``STATUS`` bit 1) since the end of the last init sweep, and stays 1
until the next core reset. The register is

``timer_held_seen <= timer_held || (timer_held_seen && init_done)``

It needs no reset of its own, because ``init_done`` is low from the reset to
the end of the sweep and the timer is not held then.

``function.patch`` holds the change of the RTL (``rtl/esh_config.sv``) and of
the testbench, which checks ``ID`` with revision 0x02 and the new bit in its
existing runs. ``make metal-eco ECO=r1`` applies it to a copy and synthesizes
the copy, which the ECO's sign-off proves the layout equal to.

Gates and nets
--------------

The netlist patch of each block (``kedah_esh.netlist``,
``kedah_esh_b1.netlist``) is written against nets of that block's base
netlist. Where a net has a synthesized name, it is named by the pin of the
cell that drives or reads it, since cell names survive the layout.

Synthesized names do not survive a new synthesis, so the patches must be
rewritten whenever the base layout is rebuilt from changed RTL. Each net is
found again by tracing from registers and ports, whose names stay. For
example, ``hit_status`` is the AND of the ``request_address`` register bits
that decodes 0x0001, ``init_done`` the AND of the banks' ``init_done``
registers, and the other terms of read data bit 2 are found from the loads of
revision bit 2's tie net. The names below are those of the base layouts with
clock gates on the event counters and bank registers.

Two-bank block:

=================  ==========  ==============================================
Label              Spare       Function
=================  ==========  ==============================================
(tie)              TIELOx1     revision bit 0 net moved from its high tie
(tie)              TIEHIx1     revision bit 1 net moved from its low tie
``seen``           SDFHx1      ``timer_held_seen``, D reconnected only
``seen_true``      INVx2       ``seen`` from the flop's QN
``seen_kept``      NAND2x1     not (``seen`` and ``init_done``), where
                               ``init_done`` is the output of ``_074138_``
``seen_next``      NAND2x1     ``timer_held`` or (``seen`` and ``init_done``),
                               from the held register's QN
``bit2_terms``     INVx2       the other terms of read data bit 2 (``ID``,
                               ``TIME``, ``RING_BUSY_DROPS`` and bank 0
                               counter 4), made active high from the output
                               of ``_102641_``
``bit2_read``      AOI22x1     not (``hit_status`` and ``seen``, or the other
                               terms), where ``hit_status`` is the output of
                               ``_107075_``; it takes the place of
                               ``_102641_`` at pin A of ``_111386_``
=================  ==========  ==============================================

One-bank derivative:

=================  ==========  ==============================================
Label              Spare       Function
=================  ==========  ==============================================
(tie)              TIELOx1     revision bit 0 net moved from its high tie
(tie)              TIEHIx1     revision bit 1 net moved from its low tie
``seen``           SDFHx1      ``timer_held_seen``, D reconnected only
``seen_next``      OAI22x1     ``timer_held`` or (``seen`` and ``init_done``),
                               from the QN of the held and ``seen``
                               registers and a copy of the init-done
                               register's QN (output of ``rebuffer7797``)
``seen_true``      INVx2       ``seen`` from the flop's QN
``bit2_terms``     INVx2       the other terms of read data bit 2 (``ID``,
                               ``TIME``, ``DROPPED_TICKS`` and
                               ``RING_BUSY_DROPS``), made active high from
                               the output of ``_070726_``
``bit2_read``      AOI22x1     not (``hit_status`` and ``seen``, or the other
                               terms), where ``hit_status`` is the output of
                               ``_061373_``; it takes the place of
                               ``_070726_`` at pin C2 of ``_070727_``
=================  ==========  ==============================================

In the one-bank derivative, paths from the init-done register have about
51 ps of setup slack. A spare pin on the register's own QN, about 45 um away,
slowed the QN from 74 to 128 ps and left those paths at -23 ps. For this
reason ``seen_next`` reads the copy of the QN that timing repair made
(``rebuffer7797``), whose branch has about 640 ps of slack.

Each gate goes on the nearest free spare of its type. The spare-use record
(``build/BLOCK/eco/r1/spare_use.csv``) gives the spare taken for each label,
its place and its connections.
