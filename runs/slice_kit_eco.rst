Kit-update ECO on the frozen slice
==================================

The kit update bans XOR2 and XNOR2 of every threshold voltage and drive, and
every SLVT cell below x1 drive, and raises the capacitance of M1 to M7 by 10%
in the extraction rules and the layer RC. The ECO is a stage of the flow
variant ``eco`` (``flow/common/kit_eco.tcl``, ``make slice-kit-eco``). It reads
the level's frozen ``base/6_final.odb`` as ``eco/5_frozen.odb``, with the
kit's RC (``flow/common/kit_rc.tcl`` on top of the level's own settings) and
extraction rules, and the banned cells set dont_use.

Each XOR2 becomes a NOR2 and an AOI21, and each XNOR2 a NAND2 and an OAI21,
both x1 cells of the old threshold voltage, the first on the old site and the
second beside it:

.. code-block:: text

   XOR(A, B)  = AOI21(A1 = A, A2 = B, B = NOR2(A, B))
   XNOR(A, B) = OAI21(A1 = A, A2 = B, B = NAND2(A, B))

An SLVT cell below x1 takes its LVT twin, which has the same layout, in place.
A clock-tree cell would be swapped the same way and listed (message
``FLW-0961``). Repair, legalization and routing then follow the post-route
ECO (``flow/common/eco_route.tcl``): extracted parasitics with estimates on
the changed nets, changed cells legalized with the rest locked, the changed
nets routed with every other wire held. The stage writes ``eco/5_route.odb``,
and the flow's own ``do-finish`` and ``do-gds`` fill it and write the GDS.

Run on the frozen slice
-----------------------

The frozen slice is the clean-checkout run's ``6_final.odb`` (after its first
ECO round), in a copy of that build, with the kit views that the kit script
derives (the platform's Liberty without the banned cells, its extraction rules
and ``setRC.tcl`` with the capacitance of M1 to M7 scaled by 1.1). The stage
ran on 4 threads, first as far as the legalization and then through
``make slice-kit-eco FLOW_CORES=4``.

.. code-block:: text

   [INFO FLW-0960] Banned XNOR2x1_ASAP7_75t_L: 123 instances swapped.
   [INFO FLW-0960] Banned XNOR2x2_ASAP7_75t_L: 418 instances swapped.
   [INFO FLW-0960] Banned XNOR2x2_ASAP7_75t_R: 1357 instances swapped.
   [INFO FLW-0960] Banned XOR2x1_ASAP7_75t_L: 11 instances swapped.
   [INFO FLW-0960] Banned XOR2x2_ASAP7_75t_L: 175 instances swapped.
   [INFO FLW-0960] Banned XOR2x2_ASAP7_75t_R: 316 instances swapped.
   [INFO FLW-0961] Clock-tree cells swapped in place: 0
   [INFO RSZ-0032] Inserted 32 hold buffers.
   [INFO FLW-0957] Kit ECO: 5033 instances added, 2406 removed, 278 resized, 35 moved.

The slice holds no SLVT cell, so only the 2,400 XOR2 and XNOR2 cells were
swapped. Timing at SS (setup) and FF (hold), in the stage's own view
(extracted parasitics with the kit's rules, estimates on changed nets):

===============================  =========  ========  ==========  =========
State                            Setup      Hold      Failing     Slew
                                 (ps)       (ps)      endpoints   misses
===============================  =========  ========  ==========  =========
frozen, platform RC (sign-off)   -147.6     +0.2      550         54
frozen, kit RC                   -166.3     -1.8      706 / 1     64
after the swaps                  -213.0     -39.2     828 / 13    66
after repair                     -169.0     +10.2     426 / 0     23
===============================  =========  ========  ==========  =========

The first row is the sign-off figure of the frozen database. Failing
endpoints are given as setup / hold. The slew column counts the flow's own
limits from the constraints.

Of the 5,033 added instances, 4,800 are the NOR2 and AOI21 or NAND2 and
OAI21 pairs; the rest are repair buffers. The 2,406 removed are the 2,400
banned cells and six buffers that the repair took out. After the
legalization, 8,779 nets were to be routed again (6,146 of them with wires).

The routing did not finish. In its first round the router's first pass
reached 17.4 GB at 70% of the block, with 216 markers, and was stopped there
to stay within 14 GB. The post-route ECO's first round, with 524 nets, had
peaked at 9.9 GB. So nothing was written to ``eco/5_route.odb``, and the
fill, the GDS and the timing after the ECO were not reached.

Routing in batches
------------------

The stage now routes the changed nets in batches of at most 1,500
(``KORORA_ROUTE_BATCH``), each a band of the die across its width, taken by
the mean x of the net's pins. Every routed net outside the batch is held as
before, and the nets of later batches, which have no wires yet, are made
special for the batch's rounds so that the router leaves them alone. Their
guides are set aside and restored with the held nets' guides. A batch that
ends with markers stops the stage. The 8,779 nets make six batches, five of 1,464
and one of 1,459.

Between rounds, the kit ECO's changed cells at surviving markers or with
poor pin access move to other sites, as in the post-route ECO (Slice ECO with
held wires, section Markers that survive a round).

Only the partition was tried, on the slice's routed database with the router
replaced by a stub (7,547 nets in six batches, and a held set of 25 routed
nets with 25 deferred ones released with their special flags cleared and
their guides back). The stage was not run again, so the memory of a batch,
the markers, fill, GDS and the timing after the kit ECO are still open. A
batch costs a pin-access pass of the whole block (5 minutes on 4 threads
here) besides its routing, since the stored access points are cleared before
each round.

Not run either: ``make banned-cells`` on a result (``scripts/banned_cells.tcl``
on the slice's ``eco/6_final.odb``), and the top.

Routing in the post-route ECO's session
---------------------------------------

The batches are gone. As in the post-route ECO (record Second closure: the
slice's post-route ECO, section Next), the kit ECO's own session does no global routing: it
swaps, repairs, legalizes, unroutes the changed cells' nets and writes
``eco/5_eco_placed.odb``. The routing session of ``flow/common/eco.tcl``
then gives the changed nets a new global route, puts the frozen database's
guides back on every other net, takes every signal wire off and routes the
whole block. A second ``global_route`` in the session that had routed
before the edits left most nets without a guide (same record, section
Guides), so the old stage's batches had routed without guides as well.

Tried on a stand-in for the frozen slice: the second closure's routed slice
before its ECO (``5_route.odb`` of the route stage, RTL f0c452f, flow of
9b80856, copied in as ``6_final.odb``), on 4 threads, run as far as the
start of the detailed route and stopped there to leave the memory to the
slice's own ECO:

.. code-block:: text

   [INFO FLW-0956] Frozen design, kit RC: setup -63.6 ps (slow), hold 8.3 ps (fast), 211 setup and 0 hold endpoints failing, 100 slew and 0 capacitance misses.
   [INFO FLW-0956] After the swaps: setup -226.6 ps (slow), hold 8.3 ps (fast), 424 setup and 0 hold endpoints failing, 162 slew and 1 capacitance misses.
   [INFO FLW-0956] After repair: setup -50.6 ps (slow), hold 10.0 ps (fast), 5 setup and 0 hold endpoints failing, 1 slew and 0 capacitance misses.
   [INFO FLW-0957] Kit ECO: 5199 instances added, 2512 removed, 451 resized, 26 moved.
   [INFO FLW-0963] Unrouted 6646 of 9352 nets on changed cells.
   [INFO FLW-0975] Stored the guides of 76406 nets.
   [INFO FLW-0976] Restored the stored guides of 69760 routed nets; 0 routed nets had none stored.
   [INFO FLW-0942] Unrouted all 69760 routed signal nets; they keep their guides.

The stand-in held 2,493 XOR2 and XNOR2 cells (no SLVT cell). The five
setup misses left are SRAM address inputs of lanes 0 and 1, worst
``lane[0].coded.u_lane/u_bank0/u_macro/addr_in[6]`` at -50.6 ps, behind an
AO31x2 that drives 19 fF at 128 ps of slew. The stand-in lacks the
closure ECO's delayed SRAM clocks (``korora_sram_clock_skew``), which the
frozen database will hold, so these figures say nothing yet of the real
kit ECO. Not run: the detailed route, fill, GDS and timing after.
