Register reads cut by a core reset, the header parser's assertion and one input's rate
=======================================================================================

Three faults of the RTL and the testbench, with the tests that now hold
them, on RTL e6a8474 and the testbench of 2c9b098. The runs are RTL
simulations of the project's testbench, built and run by the sign-off
tool's bench (Verilator), and the tool's function checks at both levels.
No layout was run for them: the change to ``korora_counters`` is in the
top's own logic and enters the top's next run.

Read cut by a core reset
------------------------

``korora_counters`` loaded ``read_data`` on every ``request_rise``. A core
reset holds ``request_seen`` low while the register file's request can still
be high, so ``request_rise`` was true in every reset cycle and ``read_data``
was reloaded with the cleared counts. A read that the counters had
acknowledged just before the reset then completed with 0 and no
``pslverr``. The load is now qualified with the core reset, so the read
returns the value captured before it (interface document, Registers).

The ``reset_core`` run now cuts a read of STATUS, ENCODED, RAW, DECODED
and ERRORS, and a CLEAR write, with a 44 ns core reset that falls at each
ns from the setup edge to the access's completion (0 to 40 ns, 246 cases).
Each case passes with ``pslverr`` and zero, or without ``pslverr`` and
exactly the value held before the reset. With the counters of e6a8474^::

   ERROR 33974.670 ns (clk cycle 30580): STATUS cut by a core reset 8 ns after setup gave 0x00000002 without pslverr, 0x00000007 before the reset

87 of the cases fail there (rst_n falling 8 to 25 ns after setup, every
register reading 0, STATUS 0x2), on seeds 1, 2, 3, 5 and 8. The testbench
before this change passed ``reset_core`` and ``reset_both`` on that RTL.
With e6a8474 all cases pass on the same seeds.

The other clk/pclk crossings were read for the same pattern (a capture
register loaded from a synchronized request that a reset holds at its first
phase): the register file's request, index and write bit, the enable bit
and the reset synchronizers have none.

Malformed block right after a raw block
---------------------------------------

``korora_header_parse`` asserted ``!(final_beat && request)``. A one-beat
block that follows a raw block with no gap brings its final beat while the
raw block's table request is still high, in the cycle in which the
broadcast accepts that request, and the assertion stopped the simulation
although every output was right. It now fails only when a waiting request
is overwritten without being accepted. The other request and accept
assertions (table broadcast, header queue, merge, stream output,
scheduler, slice code and control) already allow the accept of the same
cycle.

The ``apb_malformed`` run now sends a raw ``mem_in`` block with valid held
high and, in the cycle after its beat 256, one beat with ``last``, and
checks that the beat transferred in that cycle, the raw block decodes, 256
zero beats follow, ERRORS reads 1 and MALFORMED is set. With the parser of
e6a8474^::

   %Error: korora_header_parse.v:90: Assertion failed in korora_tb.dut.u_header_parse: 'assert' failed.

With e6a8474 the run passes.

One input's rate
----------------

The one-input runs (``encode``, ``decode``) were bounded at 258 cycles a
block on their completion figure, so a design that took 257.5 would pass.
Bounding that figure at 256 fails ``encode`` at 256.04, although every slot
from the input starts 256 cycles after the one before: a coded block's
completion moves by a cycle with its data (specification, Output rate). The
failed run left the sign-off tool without the run's figures and with no
coverage or mutant judgement at either level (``error run: with no mutant
on, run test=encode ... does not pass``).

The runs now time the slots. The bench records a slot start at the pins,
as the first cycle after a block's first beat has transferred in which the
input's ready is high, and from the fifth block of the run on every block
must start exactly 256 cycles after the one before. The completion figure
is printed as before and judged by the goal on it. A scratch copy of the
scheduler whose offer waits for a slot age of 256 (slots 257 cycles apart)
fails both runs, and the old bound of 258 passes that copy::

   FIGURE encode_block_cycles 257.04
   ERROR 28423.670 ns (clk cycle 25584): encode_block_cycles: net_in block 4 started 257 cycles after the one before, at 19310.3 ns (clk cycle 17381), above one slot per 256 cycles, and 28 of 28 slots checked were late, the longest gap 257 cycles

On the design both runs pass, 28 slots each, with figures 256.04 (encode)
and 256.00 (decode).

A slowdown behind the slices' output FIFOs first fills the FIFOs before it
holds back a slot, so the runs also time each block at the output. The set
runs twice, so each block of the second pass has a twin of the same data in
the first, and for the twelve pairs whose twin is block 4 or later the
cycles from slot start to the last output beat must be equal exactly. On
the design they are: encode blocks take 799 to 801 cycles with their data,
each equal to its twin's, and decode blocks 786. A scratch copy of the
merge that drops one issue cycle in every 1,024 keeps every slot 256 cycles
apart and fails decode::

   FIGURE decode_block_cycles 256.25
   ERROR 50723.670 ns (clk cycle 45656): decode_block_cycles: mem_in block 20 took 792 cycles from its slot start to its last net_out beat, its twin block 4 took 788, a difference of 4, and 12 of 12 pairs differ

A copy that drops one cycle in every 4,096 fails with a difference of 1.
Encode passes on both copies at 256.04: its blocks average 192 beats on
``mem_out``, so the merge idles part of every slot and loses nothing.

==========================================  ==================  ==================
``signoff run --only lock,design,bench,``   korora_exc          korora_slice
``coverage,mutants``, testbench 2c9b098
==========================================  ==================  ==================
bench                                       16 of 16            15 of 15
lines, branches                             99.08%, 98.83%      99.42%, 99.48%
mutants (all, control logic)                28 of 30, 18 of 20  29 of 30, 18 of 20
time                                        19.2 min            6.5 min
bench simulation (``rtl_simulation_s``)     22.7 s              28.1 s
==========================================  ==================  ==================

The bench simulation took 15.2 s at the top before these runs were added;
the slice's 28.1 s was read on a loaded machine, and its twelve runs took
21.1 s one after another from the tool's own command files.
``signoff run signoff/korora_exc.toml --only bench,goals`` gives
``bench_block_cycles`` 255.77 and ``bench_decode_block_cycles`` 256 as
passed, ``bench_encode_block_cycles`` 256.04 as failed under its pending
row, and ``die_area_um2`` as not measured (no layout in that run).

Not checked
-----------

- The output check misses a loss that falls alike in both passes (one
  whose period divides the 16-block pass), one rarer than about one per 16
  blocks, and any loss before block 4; the first four slots of each
  one-input run are not checked either. It would also flag a latency
  difference between twins that does not build up, which the deterministic
  RTL does not show today.
- The CLEAR cases of the reset sweep cannot tell a clear from the reset's
  own clearing of the counters; they check that the write completes as the
  rule says.
- The ``apb_malformed`` run now reads clk registers back to back, so a
  new access finds the previous acknowledge still high (register file's
  drain state), each read judged by value and by taking longer than a read
  after idle cycles, and a core reset cuts such a read at each ns from 20 to
  46 ns (lines 99.63%, branches 99.30% at the top with it, ``--only
  lock,design,bench,coverage``). The drain state never waits more than one
  ``pclk`` cycle at these clocks, since the acknowledge falls within about 6
  ns of the request, so a register file that raises request without waiting
  for the acknowledge to fall is not caught (a scratch copy passed); the
  copies that skip the drain or answer with stale data fail.
