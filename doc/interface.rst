Korora-EXC interface
====================

Korora-EXC has four 512-bit streams, an APB slave for its registers, and the
usual clock, reset and test pins. This document gives what a neighbor sees at
those pins, and the pins of the hardened slice that the top connects. Block
formats are in the specification.

Top-level ports
---------------

Network streams sit on the west edge, memory-controller streams on the east
edge, and the rest on the south edge. Every input goes straight into a
register and every output comes straight from one.

=====================  =====  =====  ==================================================
Port                   Dir    Clock  Meaning
=====================  =====  =====  ==================================================
clk                    in            core clock, 900 MHz
rst_n                  in     async  core reset, active low
pclk                   in            APB clock, 100 MHz, asynchronous to ``clk``
presetn                in     async  APB reset, active low
test_mode              in            1 in the scan modes (capture and shift)
net_in_data[511:0]     in     clk    uncompressed beat
net_in_valid           in     clk
net_in_last            in     clk    on beat 256 of every block, not read: the port counts beats
net_in_ready           out    clk
net_out_data[511:0]    out    clk    decompressed beat
net_out_valid          out    clk
net_out_last           out    clk    on beat 256 of every block
net_out_ready          in     clk
mem_in_data[511:0]     in     clk    compressed beat, read back from memory
mem_in_valid           in     clk
mem_in_last            in     clk    on the final beat of a block
mem_in_ready           out    clk
mem_out_data[511:0]    out    clk    compressed beat, to be stored
mem_out_valid          out    clk
mem_out_last           out    clk    on the final beat of a block
mem_out_ready          in     clk
apb_psel               in     pclk
apb_penable            in     pclk   not used: ``psel`` alone starts an access
apb_pwrite             in     pclk
apb_paddr[11:0]        in     pclk   byte address, bits 1:0 ignored
apb_pwdata[31:0]       in     pclk   bit 0 used, bits 31:1 ignored
apb_prdata[31:0]       out    pclk
apb_pready             out    pclk
apb_pslverr            out    pclk
scan_en                in            shift enable
scan_in[35:0]          in            chain inputs
scan_out[35:0]         out           chain outputs
=====================  =====  =====  ==================================================

Chains 0 to 31 belong to the slices, slice ``i`` chain ``j`` being chain
``4i + j``; each ends on one ``clk`` register of the top beside the scan pins,
so that ``scan_out[31:0]`` leave from the top's clock. Chains 32 to 34 are the
top's other ``clk`` registers and chain 35 its ``pclk`` registers.

Streams
-------

A beat transfers on a rising edge of ``clk`` at which both valid and ready
are high. Valid, data and last must hold until the beat transfers.

Blocks leave each output in the order in which they entered the matching
input: ``net_in`` blocks come out on ``mem_out``, and ``mem_in`` blocks on
``net_out``. A ``net_in`` block is exactly 256 beats, and a ``net_out`` block
is always 256 beats. A ``mem_out`` block is 131 to 255 beats when coded and
256 beats when raw.

The core takes one block from one input in each slot, and a slot lasts at
least 256 cycles. In the rules below, a signal "in cycle n" is its value at
the rising edge that ends cycle n, so a beat transfers in a cycle in which
valid and ready are both high.

Each input has one pin register and no other storage. A beat that transfers
in cycle n is passed on into the core, or dropped, in the first later cycle
in which ready is high, and until then it is held in the pin register. Ready
is high in a cycle in exactly two cases:

* The input is in a block. This lasts from the cycle in which the block's
  first beat is passed on to the cycle in which its final beat is passed on,
  both included. The final beat is beat 256 on ``net_in``, and on ``mem_in``
  the beat with ``last`` or beat 256, whichever comes first. When beat 256
  has no ``last``, ready also stays high up to and including the cycle in
  which the next beat with ``last`` is dropped.
* The core offered the input the next slot in the cycle before.

So ready stays high for one cycle after the final beat has transferred, and
a beat that transfers in that cycle belongs to the next block from the same
input, unless beat 256 came without ``last`` and the beat is among those
dropped. If the input is offered the next slot in that cycle, the beat is
passed on in the next one, and ready stays high across the two blocks.

The core offers the next slot in cycle n to at most one input, and only
when all of these hold:

#. ENABLE is set, as the core sees it.
#. No slot starts in cycle n, and a slot can start in cycle n + 1. A slot
   can start when the previous one started at least 256 cycles before, its
   block's final beat has been passed on and every slice reports
   ``slot_ready``. The top registers ``slot_ready``, and it takes the values
   of cycle n to judge cycle n + 1, so a slice that only becomes ready in
   cycle n + 1 delays the offer by a cycle.
#. The input has a block. It does when its final beat is passed on in
   cycle n and no beats are to be dropped after it, or when it is neither
   in a block nor dropping beats and either its pin register holds a beat
   or its valid was high in cycle n - 1.

When both inputs have a block, an input that was offered the slot in cycle
n - 1 and still has its block keeps the offer. Otherwise the offer goes to
the input that did not supply the most recent block, which is ``net_in``
after reset.

A slot starts in the cycle in which the offered input passes on its first
beat, even when ENABLE is seen clear in that cycle, and that beat starts the
input's block. An offer made in cycle n that finds the pin register empty in
cycle n + 1 starts nothing. It is made again in cycle n + 1 only if the
rules above allow it, as they do when the input's valid was high in cycle n
and ENABLE is still set, and otherwise a beat that transfers in cycle n + 1
is held. As a result, an input that keeps its valid high across blocks of
256 beats, with the other input idle, has ready high without a break as long
as each slot can start 256 cycles after the previous one. A coded ``mem_in``
block is shorter than its slot, so ready falls after its final beat and
rises again with the offer of the next slot. An input whose block is waiting
is never passed over twice in a row.

While one of the last three slots took a block, a slot without a block
starts as soon as a slot can start, unless ENABLE is set and an input has a
block. These empty slots move the blocks in BUILD and CODE along. A block
whose first beat comes later than the cycle after its input's previous
block can therefore wait a whole slot behind one of them.

Each output must keep accepting beats without waiting for any input or for
the other output. A neighbor that holds an output's ready low until one of
the inputs accepts its data can deadlock the block, because the slot that
would take that input waits for the stalled output to drain. The memory
controller and any engine that loops ``net_out`` back to ``net_in`` must
meet this rule.

The two outputs are independent, and beats of an encode and a decode block
can leave in any order relative to each other.

Malformed memory blocks
~~~~~~~~~~~~~~~~~~~~~~~

A ``mem_in`` block is classified by the beat that carries ``last``: beat 256
is raw, beats 131 to 255 are coded. A block is malformed when ``last`` comes
on beats 1 to 130, when beat 256 arrives without ``last``, or when a coded
block's header has a format other than ``8'h01`` or frequencies that do not
sum to 256. A block whose beat 256 has no ``last`` ends at beat 256, and the
input then drops beats up to and including the next one that carries
``last``. Dropped beats produce no output.

A malformed block still produces one 256-beat block of zeros on ``net_out``.
When beat 256 has no ``last``, the block that the dropped beats belong to
gives no output, so ``net_out`` then carries one block fewer than ``mem_in``
sent. A malformed block increments ``ERRORS`` and sets ``STATUS.MALFORMED``.
A coded block with a damaged stream or a missing trailer decodes to wrong
values but always produces 256 beats.

Registers
---------

The register file is on ``pclk``. Accesses complete in two ``pclk`` cycles
(setup and access) for ``ID`` and ``CONTROL``, and in up to ten ``pclk``
cycles for registers kept on ``clk``, which are read through a handshake.
Unused addresses read as zero with ``pslverr`` set, and writes to them are
ignored with ``pslverr`` set. Writes to ID, STATUS and the counters, and
writes to CLEAR with bit 0 clear, are ignored, and CLEAR reads as 0, without
``pslverr``. Bits that the table does not list read as 0. ``pclk`` may stop
between accesses, but must run during either reset.

=======  ==========  ======  ===========================================================
Offset   Name        Access  Contents
=======  ==========  ======  ===========================================================
0x000    ID          RO      ``32'h4B584331``
0x004    CONTROL     RW      bit 0 ENABLE: admit new blocks (reset 0)
0x008    STATUS      RO      bit 0 BUSY: a block is in the core, from its admission until
                             its output has left and three more slots have started.
                             Dropped beats do not set it. bit 1 ENABLED: ENABLE as the
                             core sees it. bit 2 MALFORMED: sticky, a malformed
                             ``mem_in`` block was seen
0x00C    ENCODED     RO      blocks sent on ``mem_out``, coded and raw
0x010    RAW         RO      of these, blocks sent raw
0x014    DECODED     RO      blocks sent on ``net_out``
0x018    ERRORS      RO      malformed ``mem_in`` blocks
0x01C    CLEAR       WO      writing bit 0 as 1 clears ENCODED, RAW, DECODED, ERRORS and
                             STATUS.MALFORMED
=======  ==========  ======  ===========================================================

Counters are 32 bits and wrap. A counter increments when the block's last
beat leaves, and ``ERRORS`` three cycles after the malformed block's final
beat is passed on. A clear and an increment in the same ``clk`` cycle leave
the counter at 0. The core sees a CONTROL write two to three ``clk`` cycles
after the ``pclk`` edge that ends the write's setup cycle. Clearing ENABLE
lets blocks already admitted finish, and admits no new ones. A block is
admitted when its first beat is passed on after an offer, and offers are
made only while ENABLE is set (see Streams). An offer that finds the pin
register empty admits nothing, so at most one block starts after ENABLE is
seen clear.

While the core is in reset, a read of a ``clk`` register completes with
``pslverr`` set and ``prdata`` zero, and a write to ``CLEAR`` with bit 0 set
completes with ``pslverr`` set. A read or CLEAR write that the core
acknowledged before its reset completes normally, a read with the value
captured before the reset. Any other access whose handshake is cut by a core
reset completes with ``pslverr`` set and ``prdata`` zero.

Resets
------

Both resets are active low and asserted asynchronously at the pins. Each is
synchronized, assertion and release alike, by two flops in its own domain, so
the logic sees it two to three cycles late. In the scan modes the
synchronizers are bypassed and the pins drive the resets directly.

=======  =====================================================================
Reset    Minimum low time
=======  =====================================================================
rst_n    8 cycles of ``clk`` and 4 cycles of ``pclk`` (44 ns in func mode)
presetn  4 cycles of ``pclk`` and 8 cycles of ``clk`` (40 ns in func mode)
=======  =====================================================================

``rst_n`` alone clears the core: the slices, the streams, the pin registers,
the counters and ``STATUS.MALFORMED``. Blocks in flight are dropped, and a
partly sent output block is cut off without ``last``. A beat can still
transfer at the first three ``clk`` edges after ``rst_n`` falls, and is
dropped. From the fourth edge up to and including the third edge after
``rst_n`` rises, the inputs' ready and the outputs' valid are low, so no
port accepts or offers a transfer while the logic behind it is in reset. CONTROL
keeps its value, so with ENABLE set the core starts taking blocks again once
the reset ends.

``presetn`` alone clears the register file, so ENABLE falls and the core
stops admitting blocks once it sees that. Blocks already admitted finish, and
the counters and ``STATUS.MALFORMED`` keep their values. ``apb_pready`` is
low while the register file is in reset, and an access held across
``presetn`` is answered once the register file leaves reset.

A handshake between the domains uses four phases, so a reset of either side
at any step returns both sides to idle.

Slice pins
----------

The top drives these pins of each ``korora_slice``. Every pin goes to or
comes from a register at the slice edge. Scan and test pins are as at the
top, with four chains a slice.

=================  ====  ===============================================================
Pin                Dir   Meaning
=================  ====  ===============================================================
clk                in
rst_n              in    synchronous reset, active low, from the top's synchronizer
test_mode          in
scan_en            in
scan_in[3:0]       in
scan_out[3:0]      out
slot_start         in    a slot starts (one-cycle pulse)
slot_arrive        in    with ``slot_start``: a block enters ARRIVE
slot_decode        in    with ``slot_start``: the block is a decode block
slot_ready         out   the slice can take the next ``slot_start``
in_valid           in    a beat of the block in ARRIVE
in_last            in    with ``in_valid``: the block's final beat
in_data[63:0]      in    the slice's field of the beat
in_max[7:0]        in    with ``in_valid``: largest exponent of the block so far, this
                         beat included (encode blocks)
hist_valid         out   one-cycle pulse: ``hist_bins`` holds the block's counts
hist_bins[340:0]   out   count of symbol ``s`` (0 to 30) in bits ``[11s+10:11s]``
table_valid        in    a table is on the bus
table_seq          in    changes with every new table
table_kind[1:0]    in    0 coded, 1 raw decode block, 2 malformed decode block
table_max[7:0]     in    ``M``
table_freq[287:0]  in    ``f(s)`` in bits ``[9s+8:9s]``
table_taken        out   one-cycle pulse: the slice has taken the table on the bus
fit_valid          out   one-cycle pulse during BUILD of an encode block
fit                out   with ``fit_valid``: the slice's stream fits 253 words
raw_valid          in    one-cycle pulse: the top's decision for the encode block
raw                in    with ``raw_valid``: send the block raw
out_push           out   one-cycle pulse: one more word can be popped
out_push_end       out   with ``out_push``: that word is a coded stream's last data word
out_pop            in    take one word from the output FIFO
out_data[63:0]     out   the word taken by ``out_pop``, two cycles after it
=================  ====  ===============================================================

The output FIFO of each slice holds, per block: for a coded encode block the
stream words, the last one marked by ``out_push_end``, then the trailer word;
for a raw encode block 256 raw words in the order of ``mem_out``; for a
decode block 256 decoded words. The top never pops more words than were
pushed, and the slice never pushes into a full FIFO.

``slot_ready`` is high while the slice has finished the staging reads that
the next slot's ARRIVE would overwrite. It falls in the cycle after
``slot_start`` and the top ignores it for eight cycles after a slot starts.
