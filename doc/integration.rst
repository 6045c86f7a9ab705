Integration notes
=================

These notes are for the chip team that places the 16 copies of ``iau``
beside the L2 slices. The ports and their behaviour are given in
``interface.rst``.

Placement and pins
------------------

All 16 instances use one layout. Request and response pins lie on the west
edge in lane order, the L2 channels on the east edge in dword order, the ring
on the north edge and the clocks, resets and test pins on the south edge. The
core clock enters at the middle of the south edge. Signals use M1 to M7, and
the block's supply pins are its M8 and M9 straps. Every fourth M6 and M7
track across the block is kept free for the chip's repeatered global routes.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous. The block's port budgets count
from the mean clock arrival at its port registers, so the chip's clock tree
must deliver ``clk`` to the block's clock pin with the latency that the
chip-level timing assumes for the request and L2 channels.

The far ends of the response channel and of both L2 channels must be reset
with the core, because both sides restart their credit counts. The ring may
be reset alone. A ring reset must last at least two ``ring_clk`` cycles.
``test_mode`` and ``scan_en`` must be held at 0 in operation.

Ring
----

The 16 copies and the ring master form one daisy chain on ``ring_clk``. Each
copy needs its own ``ring_node_id`` strap. The ring master keeps at most one
request on the ring at a time.

Power
-----

Static IR drop is judged with each SRAM at 3 mW and all active, and the
whole 3% limit of the requirements belongs to this level, so the chip grid
above the block's M9 straps must add nothing that the chip budget does not
already carry.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of
1,707 or 1,708 flip-flops each, shifted on ``clk`` with ``scan_en`` high and
``test_mode`` high. Chain 15 starts with the 86 ring flip-flops on
``ring_clk`` and passes a lockup latch before the core flip-flops, so both
clocks must pulse together in shift. The chains are stitched by placement,
so their order changes with each layout; ``build/flow/stitch.rpt`` lists the
first and last flip-flop of each chain.

Hand-off views
--------------

``make handoff`` builds these views from the final database into
``build/flow/handoff/``:

============== ===========================================================
file           content
============== ===========================================================
iau.gds        the layout; the 24 SRAMs are empty cells of their LEF names,
               to be replaced by the memory compiler's layouts
iau.lef        the abstract, with every used layer blocked over the block
               except the pins
iau_slow.lib   timing at SS, written in a session with the slow corner only
iau_fast.lib   timing at FF, written in a session with the fast corner only
iau_func.sdc   the functional constraints, with the port budgets resolved
iau_shift.sdc  the shift-mode constraints
iau.v          the final netlist, without taps, fill and decap cells
iau_nom.spef   parasitics of one nominal extraction
============== ===========================================================

The timing views come from constraints without ``set_driving_cell``,
because the chip gives the block's inputs its own drivers and a driver in
the block's constraints would be counted into every arc.
