Korora-EXC integration notes
============================

Korora-EXC is delivered as one hard block, ``korora_exc``, that contains
eight placed copies of ``korora_slice``. This note collects what the chip
needs to know to place and connect it. The pins and their behaviour are in
the interface document, and the block format in the specification.

Outline and pins
----------------

The present outline is 601.9 x 520 um. It follows from the slice outline of
139 x 210 um, which was grown from the planned 106 x 160 um when synthesis
showed the slice at about 2.8 times its planned cell count. The outline is
not final until the RTL is frozen.

=====================  =====================================================
Edge                   Pins
=====================  =====================================================
west                   ``net_in_*`` and ``net_out_*``, in slice order along
                       the spine
east                   ``mem_in_*`` and ``mem_out_*``, in slice order along
                       the spine
south, middle channel  ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``,
                       ``test_mode``, ``scan_*``
=====================  =====================================================

Signals use M1 to M7 inside the block. M8 and M9 carry the block's supply
mesh, and its supply pins are on M9.

Neighbors
---------

Both stream neighbors must keep accepting beats on each output without
waiting for any input or for the other output, as the interface document's
Streams section says. A memory controller that serves requests strictly in
order, or an engine that feeds ``net_out`` back into ``net_in`` through a
small buffer, must be checked against this rule, because a wait of that kind
deadlocks the block.

Port timing is budgeted at 490 ps outside the block for the network
streams, 445 ps for the memory streams and 5 ns for APB, counted from the
mean clock arrival at the block's registers. Inputs are assumed to be driven
by a ``BUFx4_ASAP7_75t_R`` and outputs to carry 10 fF.

Clocks, resets and test
-----------------------

``clk`` runs at 900 MHz and ``pclk`` at 100 MHz, asynchronous to each
other. The clock tree inside the block is planned for at most 590 ps of
insertion delay at SS, the latency the neighbors are balanced to.

Both resets may be asserted asynchronously. Their minimum lengths are in
the interface document. ``rst_n`` alone clears the core and drops blocks in
flight, so the neighbors must drop any partial block on their side too.

In the scan modes ``test_mode`` is 1, both clocks run at 100 MHz from their
pins and the reset synchronizers are bypassed. There are 36 chains, four per
slice (chains ``4i`` to ``4i + 3`` for slice ``i``), three for the top's
``clk`` registers and one for its ``pclk`` registers.
