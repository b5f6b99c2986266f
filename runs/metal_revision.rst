Metal revision field
====================

Release 1.3 makes both blocks ready for a metal-only change after tape-out.
Until now the ``ID`` value was a constant that synthesis folded into the read
logic, so even a one-bit revision change would have needed new base layers.
This is an RTL change after freeze. Its reason is the review of the plan's
section "ECO-ready base and the metal-only ECO": a fix after tape-out must be
possible in metal alone, and the value that software reads must show that it
was made.

Change
------

``ID`` keeps its values (0x4B450001 at two banks, 0x4B450101 at one). Bits 7:0
are now the metal revision, 0x01, bits 15:8 the configuration and bits 31:16
0x4B45, as the interface specification (Register map) gives them. The new
module ``esh_revision`` drives each revision bit from its own tie cell and
places a tie cell of the other value beside it, with its output open.
Synthesis keeps both cells and their nets (``dont_touch``), so the read logic
takes each bit from a net that a metal change can move to the other tie.

The netlists of both blocks hold all 16 tie cells of ``u_revision``, and each
of the eight revision nets reaches a gate of the ``ID`` read logic.

Nothing else changed
--------------------

The 1.3 synthesis of each block was proved equal to the RTL of release 1.2
(commit 27e5d07) with the equivalence checker, from the ``make equivalence``
rule with ``RTL_FILES`` set to release 1.2's RTL:

==============  ==========  ==============  ===========
Block           Cells       Area (um2)      Result
==============  ==========  ==============  ===========
kedah_esh       71,773      22,804.7        equivalent
kedah_esh_b1    51,628      20,019.6        equivalent
==============  ==========  ==============  ===========

Synthesis does not keep its old structure around the new nets, so the
two-bank netlist is no longer byte for byte release 1.2's (72,313 cells
before), and every layout of both blocks changes. The ``config`` testbench run
reads ``ID`` at each bank count and passed on both.
