Korora-EXC specification
========================

Korora-EXC compresses BF16 tensor traffic on its way from the accelerator's
on-chip network to an expansion-memory controller, and expands it on the way
back. Sign and mantissa bytes pass raw. Exponents are coded with interleaved
tANS states against a 256-state, 32-symbol frequency table that each block
carries in its header. The design runs at 900 MHz in ASAP7 and sustains one
block of 8192 values every 256 cycles, shared between the two directions.

The design has two levels. ``korora_slice`` is hardened once and placed eight
times (``u_slice0`` to ``u_slice7``). ``korora_exc`` is the top, with the
stream ports, the scheduler, the histogram merge and normalization, the
interleave merge and gather, and the APB register file. Ports, registers and
the rules a neighbor must follow are in the interface document. This document
gives the block format, the arithmetic, and the pipeline that implements them.

Block format
------------

Values
~~~~~~

A block is 16 KB, or 8192 BF16 values, carried as 256 beats of 512 bits on
``net_in`` and ``net_out``. Value ``j`` of a beat sits in bits
``[16j+15:16j]``. A BF16 value ``v`` has sign ``v[15]``, exponent
``v[14:7]`` and mantissa ``v[6:0]``. Its raw byte is ``{v[15], v[6:0]}`` and
its exponent is ``e = v[14:7]``.

Slices and shares
~~~~~~~~~~~~~~~~~

A network beat has eight 64-bit fields, field ``f`` in bits
``[64f+63:64f]``. Slice ``i`` takes field ``(i + b) mod 8`` of network beat
``b`` and stores it as staging word ``b``. The rotation spreads data whose
statistics repeat every 32 values (channel-last tensors with 32 channels, for
example) evenly over the slices, so their streams come out of equal length.
On ``net_out`` the gather puts slice ``i``'s decoded word ``b`` back into
field ``(i + b) mod 8`` of beat ``b``.

A slice's share is therefore 256 staging words of four values each, 1024
values in all. Value ``k`` of word ``w`` is bits ``[16k+15:16k]`` of that word.

Symbols
~~~~~~~

``M`` is the largest exponent among the block's 8192 values. An exponent
``e`` is coded as symbol ``d = M - e`` when ``d <= 30``. Any lower exponent,
zeros and subnormals among them, is coded as the escape symbol 31 followed by
``e`` as eight raw bits. NaN and infinity have ``e = 255`` and are ordinary
values of the block.

Normalization
~~~~~~~~~~~~~

``c(s)`` is the count of symbol ``s`` over the whole block (the 32 counts sum
to 8192). The normalized frequency is

* ``f(s) = 0`` when ``c(s) = 0``,
* ``f(s) = max(1, floor(c(s) / 32))`` otherwise,

after which the symbol with the largest count (the lowest such ``s`` on a tie)
takes up the difference, ``f(smax) = f(smax) + 256 - sum f``. The frequencies
then sum to exactly 256, and each lies between 0 and 256.

The largest frequency always stays at least 1, because the other symbols' sum
``S`` is at most 255. Let ``a`` of the other symbols have counts below 32 and
``b`` have counts of 32 or more, with ``a + b <= 31``. The first kind
contributes exactly ``a``, and the second at most ``C / 32``, where ``C`` is
their total count. ``C`` is at most ``b * c(smax)`` and at most
``8192 - a - c(smax)``, so ``C <= b (8192 - a) / (b + 1)``. Hence
``S <= a + 256 b / (b + 1) - a b / (32 (b + 1))``, which is below
``a + 256 - 256 / (b + 1)`` whenever ``a > 0`` and equals at most
``256 b / (b + 1) < 256`` when ``a = 0``. With ``a <= 31 - b`` the bound is
``287 - (b + 256 / (b + 1))``, and ``b + 256 / (b + 1) >= 31`` for every
integer ``b`` (the minimum is at ``b = 15``). So ``S < 256``, and since ``S``
is an integer, ``S <= 255``.

Rounding to nearest instead of taking the floor fails. Sixteen symbols of 511
values and sixteen of 1 value give frequencies 16 x 16 + 16 x 1 = 272, and the
largest would end at 0.

tANS tables
~~~~~~~~~~~

The table has ``L = 256`` states, written ``X`` in ``[256, 512)`` or as the
index ``u = X - 256``. ``cumul(s)`` is the sum of ``f(t)`` for ``t < s``.

Spread. Position ``p(k) = 163 k mod 256`` holds the symbol ``s`` with
``cumul(s) <= k < cumul(s) + f(s)``. Since ``11 * 163 = 1 mod 256``, the
symbol at position ``u`` is the one whose range holds ``k = 11 u mod 256``.

States. Walking ``u`` from 0 to 255, the ``n``-th position found for symbol
``s`` (counting from 0) gets the sub-state ``x = f(s) + n``, which lies in
``[f(s), 2 f(s))``.

Decode entry at address ``u``: symbol ``s``, bit count
``nb = 8 - floor(log2 x)`` and base ``(x << nb) - 256``. The base lies in
``[0, 256)``.

Encode entry at address ``cumul(s) + n`` (the same ``n``): the next state
index ``u``.

Each lane SRAM word holds one entry. A decode block writes
``{15'b0, s[4:0], nb[3:0], base[7:0]}`` at address ``u``. An encode block
writes ``{24'b0, u[7:0]}`` at address ``cumul(s) + n``. Every address is
written exactly once per block, and the rest of the word is zero.

Coding one value
~~~~~~~~~~~~~~~~

Encoding symbol ``s`` in state ``X``: with ``m = floor(log2 f(s))`` and
``k = 8 - m``, the bit count is ``nb = k`` when ``X >= f(s) << k`` and
``nb = k - 1`` otherwise. The encoder emits the ``nb`` low bits of ``X``,
then, for the escape symbol, the eight bits of ``e``. The next state is
``X' = 256 + enc[cumul(s) + (X >> nb) - f(s)]``.

Decoding in state ``X``: the entry at ``u = X - 256`` gives ``s``, ``nb`` and
the base. The decoder reads ``nb`` bits, and eight more for the escape
symbol, and the previous state is ``X = 256 + base + bits``. The exponent is
``M - s``, or the eight escape bits for ``s = 31``.

Interleaving
~~~~~~~~~~~~

Each slice codes its share with eight states, two per lane. Value ``k`` of
word ``w`` goes to lane ``k``, in group A when ``w`` is even and group B when
``w`` is odd. The four states of a group therefore code one word together.
All eight states start at ``X = 256``.

The encoder takes the words from 255 down to 0, so it alternates B, A, B, A
and ends on group A with word 0. For each word it appends one chunk to the
slice's stream:

#. the four raw bytes, value 0 in the lowest byte (32 bits),
#. for lanes 0 to 3 in turn, the lane's ``nb`` code bits, then its eight
   escape bits when its symbol is 31.

The stream is a bit string written from bit 0 upward. A field of ``n`` bits
placed at stream bit ``q`` puts its bit ``j`` at stream bit ``q + j``. Stream
bit ``q`` is bit ``q mod 64`` of stream word ``floor(q / 64)``.

After word 0's chunk the encoder appends a single 1 bit, and the last stream
word is filled with zeros above it. A chunk holds 32 to 96 bits.

The decoder starts at the bit position ``P`` of that final 1 bit and works
downward. For each word, starting with word 0 in group A, it reads the four
lanes' entries, forms each lane's length ``len = nb + 8 [s = 31]``, and finds
lane ``k``'s field at ``P - (len_k + ... + len_3)``. The raw bytes sit at
``P - 32 - (len_0 + ... + len_3)``, which becomes the next ``P``.

Coded blocks on the memory side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A coded block is one header beat, ``L`` data beats and one trailer beat, with
``mem_out_last`` on the trailer. ``L`` is the length in words of the longest
slice stream, at most 253, so a coded block has at most 255 beats (and, since
a stream holds at least 8193 bits, at least 131).

Header beat:

===============  ========================================
Bits             Field
===============  ========================================
7:0              format, ``8'h01``
15:8             ``M``
16+9s+8:16+9s    ``f(s)`` for ``s`` = 0 to 31
511:304          zero
===============  ========================================

Data beat ``b`` (``b`` = 1 to ``L``) carries stream word ``b - 1`` of slice
``i`` in field ``i``. A slice whose stream is shorter than ``L`` fills with
zero words. The trailer carries slice ``i``'s final states in field ``i``,
byte ``4g + k`` holding the index ``u`` of lane ``k`` in group ``g`` (0 for
A, 1 for B).

Field order on the memory side is plain slice order, with no rotation.

Raw blocks
~~~~~~~~~~

A block is sent raw when any slice's stream could exceed 253 words. The bound
of slice ``i`` is

``R_i = 8192 + 1 + sum over s of c_i(s) * k(s) + 8 c_i(31)``

in bits, where ``c_i(s)`` is the slice's own count of symbol ``s`` and
``k(s) = 8 - floor(log2 f(s))`` is the longest code of ``s``. The block is
coded when every ``R_i <= 253 * 64 = 16192``.

A raw block is exactly 256 beats with ``last`` on the final one, and has no
header or trailer. Memory beat ``j`` carries slice ``i``'s staging word
``255 - j`` in field ``i``. The decoder stores memory beat ``j`` at address
``j`` and reads backward, so net_out beat ``b`` again holds input beat ``b``.

The decoder tells the kinds apart by the beat that carries ``last``: beat 256
is a raw block, beats 131 to 255 a coded block, and anything else is
malformed (see the interface document).

Decoding rules
~~~~~~~~~~~~~~

The decoder classifies a ``mem_in`` block by the beat that carries ``last``
before it looks at anything else. Only a block with ``last`` on beats 131 to
255 has its header checked, and the check covers the format byte and the sum
of the 32 frequency fields at full width (fields that sum to 768 are
malformed). ``M`` and header bits 511:304 are not checked. A block with
``last`` on beat 256 is raw whatever it holds.

In a coded block the header is beat 1, the data beats are beats 2 to
``last - 1`` and the trailer is the beat with ``last``, so ``L`` is the beat
number of ``last`` less 2. Slice ``i`` starts at the highest set bit of its
last nonzero word among the data beats. A slice with no nonzero data word
starts at ``P = 0``. Stream bits below bit 0 read as zero, and ``P`` may go
below 0 with the same result. A decoded exponent ``M - s`` wraps modulo 256,
which only a damaged stream reaches.

On the encode side the escape symbol competes for the largest count like any
other symbol. In ``R_i`` a symbol that the slice does not hold adds nothing,
and a bound of exactly 16192 bits is coded. When ``in_max`` rises by 31 or
more within a block, every bin is cleared.

Slice
-----

A block takes three slots in each slice: ARRIVE, BUILD and CODE. A new block
can enter every slot, so while one block arrives, a second has its tables
built and a third is coded. The top runs one slot sequence for every slice.

Memories
~~~~~~~~

=================  =============  ==========  ================================
Macro              Size (um)      Per slice   Use
=================  =============  ==========  ================================
fakeram_256x64     16.72 x 42.0   3           staging, block ``n`` in SRAM
                                              ``n mod 3``
fakeram7_256x32    8.36 x 42.0    8           lane tables, lane ``k`` bank
                                              ``n mod 2``
=================  =============  ==========  ================================

The SRAMs have a single port, one cycle of read latency and no write mask.
They sit behind ``korora_sram_256x64`` and ``korora_sram_256x32``.

Slot timing
~~~~~~~~~~~

Slot cycle ``t`` counts from the slot's start, the cycle in which the slot
start and the first beat reach the slice, and ``D = 16`` is the depth of each
prefetch bank. BUILD starts at slot cycle 257 at the earliest, and otherwise
BUILD and CODE start as soon as their block and resources are ready. In
steady state each lane bank therefore alternates between 256 builder writes
and 256 lane reads with no idle cycle between them. An encode block's table
is taken about 12 cycles after its last beat, so its BUILD and CODE run 12
to 16 cycles behind the slot boundary.

A decode block's table is read from its header beat, but it reaches the
slices only after the block's last beat, beat 131 to 255, has classified the
block. If BUILD started with the table, a short block would code early and a
longer one after it would leave the lanes idle for the difference, a loss
that back-to-back blocks never make up. BUILD therefore waits for cycle 257,
where the table of a 255-beat block is taken, and every decode block codes
at the same slot cycle. A block of ``B`` beats waits ``255 - B`` cycles, at
most 124.

ARRIVE (slot ``s``). Beat ``b`` is written to staging address ``b``. For an
encode block the top computes the block's running maximum exponent from the
beats as they pass and sends it to every slice with each beat (``in_max``),
so all slices count against the same maximum. Each slice counts the four
exponents of a word in 31 bins, ``d = in_max - e`` for ``d <= 30``. When
``in_max`` rises by ``delta`` the bins move up by ``delta`` and bins past 30
are dropped. At the end of the block ``in_max = M``, so the bins need no
realignment, and the slice's escape count is 1024 less the sum of its 31
bins. For a decode block the slice records the address of the last beat, the
address of the last nonzero word before it (from address 1), and the
position of that word's highest set bit.

Merge and normalization (top). Each slice returns its 31 counts when the
block has arrived. The top adds them, takes the escape count as 8192 less
their sum, normalizes, and broadcasts the table (``M`` and 32 frequencies).
It keeps the table for the header beat. For a decode block the table comes
from the header beat.

BUILD (from slot ``s + 1``). The slice copies staging words 0 to
``D - 1`` into prefetch bank ``n mod 2`` while the staging SRAM is idle, and
the builder writes one word a cycle, for ``u`` = 0 to 255, into lane SRAM
bank ``n mod 2`` of all four lanes. It also evaluates ``R_i`` and reports
whether the block fits.

CODE (from slot ``s + 2``). The lanes read bank ``n mod 2``
every cycle, the staging SRAM supplies words ``255`` down to ``D`` (a few
cycles ahead of the lanes), and the prefetch bank supplies words ``D - 1``
to 0 early in slot ``s + 3``. The reader of encode and raw blocks takes a
block's word 255 in the cycle after the previous block's word 0. A block
may start while the reader issues the previous block's last two words, and
it waits in a holding register until the last one has gone.

Release rules. These hold whatever stalls occur, so a stall stretches a slot
and never corrupts a block.

* The top starts a slot only when every slice has finished its staging reads
  above the prefetch for the block whose SRAM the new slot writes, and the
  block in ARRIVE has arrived. A slot lasts at least 256 cycles.
* A builder starts only when its lane bank and prefetch bank hold no words
  that a CODE still needs, when its table has arrived, and no earlier than
  slot cycle 257 of its block's ARRIVE slot.
* A block's lane reads start in the cycle after the builder's last write of
  its bank and after the previous block's last lane read. Its staging reads
  may overlap the previous block's, and its output words follow the
  previous block's last word in the FIFO.
* The builder's first write of a bank comes in the cycle after the previous
  block's last lane read. The code engine reports that read a cycle late,
  from a register, and the builder holds the write in its last stage, where
  the late report still lets the write go in that cycle.
* The top holds a new table on its broadcast until every slice has freed the
  symbol-table entry it goes into.

Lane recurrence
~~~~~~~~~~~~~~~

Each lane alternates its two groups, so its SRAM is read every cycle and each
state advances every second cycle.

Encode cycle 1 reads the encode entry at the group's index, and the packer
takes the lane's ``nb`` low bits of ``X``. Cycle 2 takes ``X' = 256 + u``
from the read and forms the next bit count and index from ``X'`` and the next
symbol's frequency, cumulative count and threshold, which were looked up
ahead.

Decode cycle 1 reads the decode entry at ``u``, sums the group's lengths into
offsets and the new ``P``, and in parallel aligns the bit buffer to the old
``P``. Cycle 2 selects each lane's bits from the aligned 96-bit window, masks
them and adds the base.

The budget of each cycle at SS is derived in `Lane recurrence at SS`_.

Output rate
~~~~~~~~~~~

The merge forms one memory beat from one word of every slice whose stream
has not ended, so each data beat waits for the slowest of those slices. A
slice's output FIFO (16 words) absorbs the difference between the slices'
stream lengths. A slice with a longer stream produces its words faster, and
once it runs 16 words ahead of a shorter one its FIFO is full, so its lanes
stall and it keeps pace with the shorter stream until that one ends. CODE
then takes longer than 256 cycles, and the release rules stretch the slots
behind it.

Encode blocks whose longest stream exceeds their shortest by more than the
FIFO's 16 words are therefore slower than 256 cycles per block. With words
produced evenly over CODE, a block whose shortest and longest streams are
``s`` and ``l`` words takes about ``256 (2 - (s + 16) / l)`` cycles. Data
whose statistics depend on the value's position within 256 values (the
position that selects the slice) does this. The ``positional`` set has
three such blocks, with streams of 170 to 224, 177 to 230 and 178 to 233
words, and one within 15 words, which the estimate puts at 287.9 cycles per
block. Bench ``positional`` measures 288.0. Raw blocks, whose streams all
hold 256 words, do not stall this way, and the rotation of fields across
the slices keeps channel-last data with 32 channels within a word or two.

From one input alone, a slice otherwise starts a block every 256 cycles,
with no slack left in three loops. A table entry is taken in the cycle in
which the last lookup of the block two before frees it, and the new block's
own last lookup frees it again 512 cycles later. The reader issues 256
words a block. A staging SRAM goes from its slot start through ARRIVE and
CODE's reads above the prefetch to its next slot start in 768 cycles. The
bench times an output between the completions of the first and last block
of its window, and a coded block's completion still moves by a cycle or two
with its data, because its last stream words leave the packer one or two
at a time and the FIFO announces one a cycle. In bench ``encode`` every
slot and every block's first lane read in slice 0 come exactly 256 cycles
apart, yet the window's last block completes 269 cycles after its first
lane read and its first block 268, so the run measures 256.04. Bench
``decode`` measures 256.00, and ``incompressible`` and ``channels32``
256.0. A malformed ``mem_in`` block can delay a later slot by up to two
cycles.

The packer writes up to two words a cycle into the FIFO. It does not read
the FIFO's level but three room flags, each the compare of the next level,
registered. A flag therefore describes the current level without latency,
and its threshold is that of the level itself:

=========  ==================  ===========================================
Flag       Level at most       Allows
=========  ==================  ===========================================
room[0]    15                  one word or a trailer
room[1]    14                  a second word in the same cycle
room[2]    13                  counting on a word next cycle after two now
=========  ==================  ===========================================

The packer forms its stall sum as if no word left in the cycle, and the
flags only choose among four finished compares. The code engine registers
the stall and the release of a lane bank that depends on it (see the release
rules), which keeps the FIFO's level off the builder's and the control's
paths.

Top
---

The top registers every pin. An input's pin register passes its beat on
in every cycle in which the input's ready register is high, so ready both
admits a beat at the pin and moves the previous one into the core. For the
second beat of a block to follow the first without a gap, ready must
already be high in the cycle in which the first one leaves. The scheduler
therefore offers the next slot to one input a cycle ahead, by raising its
ready, and only when the slot can certainly start in the next cycle: the
current slot is at least 255 cycles old, every slice's registered
``slot_ready`` is high and the block in ARRIVE has left its pin register.
``slot_ready`` cannot fall before the next ``slot_start``, so the
prediction holds. The slot starts in the cycle in which the offered input's
first beat leaves the pin register, and nothing can refuse it then,
because a second beat may already be transferring behind it. An input whose
final beat leaves in the cycle of the offer counts as having a block, since
the beat that slips in behind it is in the pin register by the next cycle.
That is how one input streams its blocks back to back. The pin rules, the
choice between the inputs and the empty slots are in the interface
document, Streams.

``slot_start``, ``slot_arrive`` and ``slot_decode`` reach the slices
through two registers, the scheduler's and the spine's, and a beat passes
the deal's stage and the spine. A slot start and the slot's first beat
therefore reach the slices in the same cycle, and the previous block's
final beat at least one cycle earlier.

The running maximum is split around the deal's stage register, so that
neither cycle holds more than two compares in a row. The network input port
takes each 128-bit group's eight exponents in pairs, compares the four pair
maxima with each other all at once and picks the largest by AND-OR. The
stage keeps the four group maxima with the beat. After the stage, the group
maxima and the running maximum (zero on a block's first beat) are compared
in all ten pairs in the same way, and the largest leaves as ``in_max`` with
its beat and becomes the new running maximum. For example, with group maxima
of 121, 127, 119 and 127 and a running maximum of 125, the second group wins
every compare it is in (it beats the fourth, equal one because it comes
first), and ``in_max`` is 127.

The merge issues pops to the slices on credits. Each output lands the
returned words in a ring with the pin register at its head, so no ready path
crosses the spine. A word popped in cycle 0 passes the pop register, the two
cycles of the slice and the ring, and can leave the pin register in cycle 5.
Its credit returns through the registered ready in cycle 6, so each output
holds six beats, five in the ring and one in the pin register. The ready
pin reaches only register inputs. The pin register loads through an enable
on every bit, and its clock gate opens whenever the ring holds a word,
because a gate driven by the pin would get its clock early and leave the
pin's input budget no room.

The slices' counts are added in two halves of the spine, columns 0 and 1 in
the west and 2 and 3 in the east, in the cycle after ``hist_valid``. A slice
holds its counts until its next block ends, so the paths from its
``hist_bins`` pins to the half sums have two cycles, which the top's
constraints give them. The halves meet at the centre in the next cycle. Every slice sees the same beats in the
same cycles, so all eight must pulse ``hist_valid`` together, and the merge
asserts it. The table stays on the broadcast until
every slice has taken it, so one copy in each half serves its four slices.

The normalization reads the merged counts, which hold until the next block.
Two register stages reduce them to the largest count of each half (symbols
0 to 15 and 16 to 30) and each half's frequency sum. The last step compares
the two winners with each other and each of them with the escape count, all
side by side, patches both winners and picks one, and loads the table into
a register at the unit's output. The table is valid three cycles after the
merged counts, and every path into the table broadcast and the header queue
starts at that register, so none crosses two unit boundaries in a cycle.
Note that the last step reads the escape count in the first cycle in which
the merge holds it, so the merge's two adder stages for it cannot take
another cycle without delaying the table.

The register file is on ``pclk``. Reads of counters kept on ``clk`` use a
four-phase request and acknowledge handshake through two-flop synchronizers.

Size
----

The first estimates of 24,000 cells for a slice and 16,000 for the top's own
logic counted the datapath and its control, and left out the storage that the
pipeline keeps in flops. ASAP7's flops have no enable, so every stored bit
that holds its value costs a flop and a multiplexer, and every buffer that is
read at a chosen position adds its read selection. The first full synthesis
(RTL c356531, the flow's synthesis report) gives these counts:

=====================  ==============================================  ======  ======
Slice unit             Holds                                           Flops   Cells
=====================  ==============================================  ======  ======
symbol table           two table entries with cumulative counts        1,195   12,500
unpacker               1024-bit bit buffer and the lanes' windows      1,199   11,480
packer                 384-bit accumulator and the trailer             573     8,113
histogram              31 bins against the running maximum             823     7,653
prefetch               two banks of 16 staging words                   2,112   6,302
output FIFO            16 words                                        1,112   6,165
encode front           four-word queue and four lookup stages          866     4,251
size bound             raw-size sums                                   225     3,889
table builder          walk state and prefetch copy                    384     3,845
lanes (four)           states and bit counts                           224     2,968
control, pins, other   slot control, staging, pin registers            876     4,139
total                                                                  9,589   71,305
=====================  ==============================================  ======  ======

The units that mainly store (unpacker, packer, histogram, prefetch, output
FIFO and encode front) come to 43,964 cells, more than the whole first
estimate. The top's own logic is dominated in the same way by the two output
landing rings of six 514-bit beats and by the histogram column adders:

=====================  ==============================================  ======  ======
Top unit               Holds                                           Flops   Cells
=====================  ==============================================  ======  ======
histogram merge        half sums and the merged counts                 1,314   15,227
output ports (two)     landing rings and pin registers                 6,210   17,801
deal                   dealt beat and running maximum                  553     5,423
normalize              three reduction stages                          285     5,260
table broadcast        table queue                                     910     3,631
gather                 field selection of decoded words                0       3,425
header queue           encode tables waiting for mem_out               1,201   3,265
merge                  descriptor queue and pop control                623     2,887
input ports (two)      pin registers and beat counts                   1,052   3,857
header parse           parsed table of a decode block                  424     2,515
other                  counters, registers, scheduler, pin registers   1,495   3,936
total                                                                  14,067  67,227
=====================  ==============================================  ======  ======

The specification's cell counts follow from these figures. A slice is about
72,000 cells and the top's own logic about 63,000 once tie cells and the
synthesis buffers are set aside, and the limits (96,000 and 84,000) put the
size bound of 1.5 times the limit at twice each level's first synthesis.

Floorplan and timing
--------------------

Outlines
~~~~~~~~

The slice is 139 x 210 um, with its core from 0.54 to 138.46 um across and
0.54 to 208.44 um up. The plan had 106 x 160 um for the 24,000 cells first
estimated, and the slice places at 70,000 to 74,000 cells (see `Size`_). The core is
sized for 52% utilization (cells, taps and SRAMs over the core) at the
planned aspect. The synthesized cells (8,180 um2) and scan flops (690 um2),
with 12% added for the tree and repair, take 9,934 um2, and the SRAMs
4,916 um2. At 52% they need 28,560 um2, and the core gives
137.92 x 207.90 = 28,674 um2 in 770 rows. The utilization must stay
between 50% and 56%.

The die is 601.888 x 520 um, with the slices in two rows of four around a
90 um spine and 5 um to the north and south edges. The slices stand on a
0.108 um grid (two placement sites, three M3 tracks), so every slice pin
lands on a top-level track. Their pitch of 139 + 12 um, rounded down to the
grid, is 150.984 um. That leaves channels of 11.984 um and 4.968 um to the
west and east edges, within the limits of 12 um and 5 um.

Floorplans
~~~~~~~~~~

Every slice pin is on the edge that faces the spine, on M3 to keep clear of
the M5 straps, with ``clk`` at its middle. The three staging SRAMs stand in
one row above the band of logic that works at the pins (pin registers,
histogram, size bound, prefetch, output FIFO, staging control), the outer
two flush with the core sides and the third centered. They are flipped so
that address and control face the band and read data faces the coding logic
above. The eight lane SRAMs are flush with the far edge in four pairs, pair
``k`` holding lane ``k``'s two banks. The west SRAM of a pair is mirrored so
that both face their pins across a 17.76 um channel, and neighboring pairs
stand back to back.

In the top, slices 0 to 3 form the north row (R0) and 4 to 7 the south row
(MX), west to east, so every pin edge faces the spine. The network pins are
on the west edge and the memory pins on the east edge, on M4 along the
spine, in field order from field 0 in the north. The APB, clock, reset,
test and scan pins are on M3 at the middle of the south edge, with ``clk``
at the center. The flow removes the placement rows in the channels and
along the die edges, because a top cell there would put its nets across a
slice, whose abstract closes M1 to M6. The exception is the south row's
middle channel, which carries the APB, test and scan wires to the spine.

Routing and power
~~~~~~~~~~~~~~~~~

Slice signals route on M1 to M5 and its supply reaches M6. Top signals use
M1 to M7, and M8 and M9 carry power only. The grids are built of VDD and
VSS pairs, with sizes in um:

=======  =====  =======  ===========  =========  =========================
Layer    Width  Spacing  Slice pitch  Top pitch  Use
=======  =====  =======  ===========  =========  =========================
M1, M2   0.018           0.54         0.54       rails along the rows
M5       0.12   0.072    5.4          10.8       straps, SRAM supply vias
M6       0.288  0.096    5.4          10.8       straps, slice supply pins
M7       0.544  0.128                 10.8       straps over the slices
M8, M9   2.0    1.6                   7.2        mesh, bump pins on M9
=======  =====  =======  ===========  =========  =========================

The SRAMs' supply pins are M4 bars across the macro, so the slice's M5
straps take the vias where they cross them. Each slice row that ends beside
an SRAM gets an M5 pair of its own just inside the row end, so that every
rail reaches a via there. The top's drop is analysed with
the supply fed at modelled bumps: each rail's bumps stand on a 50 um square
grid, the VSS grid offset by half a pitch in both directions, each bump
centred on its rail's nearest M9 strap with a 16 um pad. Static IR drop is limited to 3%
on each rail, 2.4% in the top from bump to slice pin and 0.6% inside each
slice. The SRAMs' views charge 2.55 mW each at 900 MHz (1.345 pJ on each
clock edge and 0.129 mW of leakage). The analysis assumes 3.5 mW for a
256x64 and 2.0 mW for a 256x32, so the 256x64 is charged 0.95 mW more and
the 256x32 keeps its view's higher figure.

Clocks
~~~~~~

``clk`` has a period of 1.111 ns and ``pclk`` 10 ns, asynchronous to it.
Both run at 10 ns in the scan modes. Every clock carries 35 ps of setup and
8 ps of hold uncertainty. Cell and net delays are derated by 5% (0.95 early,
1.05 late). The SRAMs have only a typical Liberty view, which stands in for
both corners, so the SDC derates their cell delays by 10% instead (0.90
and 1.10). The trees are held to these limits at SS, flat and without derates:

===============================================  ===========  ======
Clock tree                                       Limit (ps)   Budget
===============================================  ===========  ======
``clk`` pin to each slice clock pin                           240
spread between the eight slice clock pins                     5
slice clock pin to any sink of the slice                      300
skew inside a slice, SRAMs included                           60
insertion delay at the latest sink               590          540
skew, latest sink less earliest                  100          80
port register from its level's mean arrival      55           40
===============================================  ===========  ======

The budget leaves 50 ps of the insertion limit and 20 ps of the skew limit
for the difference between the estimates that the trees are built on and the
extracted wires, which was 37 ps at the slice's mean register in the first
closure. The slice's registers sit at a mean of 290 ps behind its pin, within
30 ps either way, and each SRAM is clocked 20 ps ahead of that mean to give
hold margin on its inputs. The top's own registers and clock gates are
balanced to the slices' mean register arrival, so they stay inside the
slices' window and add nothing to the skew.

The trunk from the ``clk`` pin to the slice clock pins cannot be built from a
stock tree with delay chains, which gave 360 ps. It is planned as six buffers
(the BUFx4 is the driver that the port budgets assume)
on equal branches of 531 um, with M6 and M7 at double width and double
spacing, so their resistance is half the layer's (5.9 and 6.3 ohm/um) at 0.18
and 0.15 fF/um:

====================================  =======  ========  ==========
Segment                               Length   Driver    SS (ps)
====================================  =======  ========  ==========
``clk`` pin to the entry buffer       1 um     BUFx4     5
entry to the middle channel, M7       129 um   BUFx16f   36
middle channel to the spine centre    130 um   BUFx16f   43
centre to a half point, M6            151 um   BUFx12f   48
half point to a column, M6            76 um    BUFx12f   44
column to the pin buffer, M7          43 um    BUFx12f   33
pin buffer to the slice clock pin     2 um     BUFx12f   28
total                                 531 um             237
====================================  =======  ========  ==========

Each buffer of this kit costs 25 to 45 ps at SS, so 240 ps is the shortest
trunk that keeps the clock slew under 60 ps. An inverter trunk was about
25 ps faster but reached 104 ps of slew.
The port limit is 5% of the cycle, because port budgets count from the mean.

Port budgets
~~~~~~~~~~~~

A port's budget outside the block counts from the mean clock arrival at the
level's registers, and its minimum is zero. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. The top registers every pin,
so the inside share needs only the wire from pin to register:

==========================================  =====  ===========  ========
Top ports                                   Clock  Outside      Inside
==========================================  =====  ===========  ========
``net_*`` in func                           clk    490 ps       621 ps
``mem_*`` in func                           clk    445 ps       666 ps
``apb_*`` in func                           pclk   5 ns         5 ns
``test_mode``, ``scan_en``, chains 0 to 34  clk    40%, 444 ps  667 ps
chain 35                                    pclk   40%, 4 ns    6 ns
every port in capture and shift             both   40%, 4 ns    6 ns
==========================================  =====  ===========  ========

The memory budget is 40% of the cycle rounded up, and APB gets half of
``pclk``. In func mode ``rst_n`` and ``presetn`` reach only their two-flop
synchronizers, so each is bounded to one ``clk`` period with no hold check.
Every slice pin is registered at the slice edge, and the top has a register
at the other end of the spine wire. The spine therefore gets 60% of the
cycle outside the slice (667 ps in func mode), and the slice keeps 40%.

Lane recurrence at SS
~~~~~~~~~~~~~~~~~~~~~

Each cycle of the lane recurrence is a full-cycle path. Cycle 1 runs from
the lane SRAM's read data to a register, and cycle 2 from a register to the
SRAM's inputs:

=======================================  ========  ========
Budget at SS (ps)                        Cycle 1   Cycle 2
=======================================  ========  ========
clock period                             1,111     1,111
setup uncertainty                        -35       -35
SRAM clock to output (218 x 1.10)        -240
SRAM setup                                         -50
SRAM clock lead                          +20       -20
left for registers, logic and wires      856       1,006
=======================================  ========  ========

The launch register's clock to output, the capture register's setup and
the 5% derate on the logic come out of what is left. Repair may use SLVT
cells, up to 32% of the cells of each level and of the whole design.
