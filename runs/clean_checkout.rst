Clean-checkout run
==================

``make signoff FLOW_CORES=8 SIGNOFF_JOBS=6`` from a clean clone with an empty
``build/``. The run spans sessions: a session's stop ends it, and the next
session clones the current commit again over the kept build, where each
stage is kept or cleared by the digest of its inputs. The slice's stages ran
from a clone of afb0a54 (started 2026-12-26 05:08 UTC) and its ECO round,
final stage and views from a clone of 39cbf96, whose slice inputs are the
same; the top's stages ran from the clone of 39cbf96 (from 11:19 UTC), and
its ECO, final stage and sign-off from a clone of 19af58a (from 15:29 UTC),
whose top inputs are the same. The RTL is the frozen c356531 at both levels.

Slice
-----

.. code-block:: text

   synthesis to detailed placement  11 min
   tree step        setup -114.6 ps, hold -70.3 ps before repair; 2,626 hold buffers;
                    24 cells left driving nothing, removed before global routing
   global route     0 overflow, 31.2% of resources
   detailed route   0 violations, 2 h 29 min on 8 threads, peak 27.4 GB
   ECO round 1      before (flow mode, extracted):   setup -336.8 ps, hold -62.2 ps
                    after repair, old wires:          setup -92.1 ps,  hold -1.4 ps
                    844 resized (694 of them to a faster threshold voltage), 24 cloned,
                    726 hold buffers; 1,516 cells changed, 2,198 nets routed again
                    after the ECO, extracted again:   setup -147.6 ps, hold +0.5 ps
                    detailed route 0 violations; the round took about 1 h 25 min, peak 28.7 GB
   final, views     fill, GDS, and the slow, typical and fast views each in a session of its own

The worst path before the ECO ended on a clock gate's enable
(``u_symbol_table/u_entry1_gate``): the gate takes its clock at 123 ps, near
the root, while the launching register sits at 331 ps, so the path lost
208 ps of skew on top of its 1.13 ns of logic. The ECO's resizer warned
``RSZ-0075`` (no buffered net could be made) on the nets it changed, which
carry no wire estimate, so it resized and swapped threshold voltages and
did not buffer. Two wide nets kept their slew misses: 65 pins from the
inverter ``u_prefetch/_06360_`` and 93 pins from the buffer
``u_packer/place12275``.

Sign-off of the slice (``make signoff``'s own run) ended SIGNOFF FAIL, with
the pending rows of the commit it ran from: the IR drop passed, so its
pending row had to go; port skew failed with no row; and the record check
failed, since setup moved from -47.9 ps to -147.6 ps. With the rows brought
up to this run and the figures recorded (``signoff run --record`` on the
same database, commit 45fd87e), the slice reads SIGNOFF OPEN, 24 groups
passing:

==============  ========  ===================================================
Check           Verdict   Figure
==============  ========  ===================================================
slack           open      setup -147.6 ps at SS in func mode, 550 of 19,684
                          endpoints, 35.4 ns in all; hold +0.2 ps at FF
electrical      open      54 pins over the 0.32 ns slew limit at SS, worst
                          0.426 ns
clocks          open      port skew 69.6 ps at SS against 55.6 ps (14 of 799
                          port registers); clock slew 42.2 ps at TT
ir              pass      VDD 0.32%, VSS 0.31% against 0.6%
power           pass      46.9 mW on the workload
drc, lvs        pass
==============  ========  ===================================================

The worst setup path runs from ``u_output_fifo/count[0]`` through the packer,
the code engine and the table builder to
``u_table_builder/select_cumul[6]``: about 30 cells and 1.09 ns of data
path. Its launching leaf, ``clkbuf_leaf_160_clk_regs``, takes 163 ps at SS
with extracted wires behind a 60 fF branch of ``clkbuf_4_7_0`` (25 ps on
the placement estimate); the same leaf clocks the output FIFO's
``pop_data`` registers, which are the port-skew miss.

In the session that finished the run (a clone of 19af58a, from 15:29 UTC on
2026-12-26, whose slice inputs are again the same), every slice stage was
kept by its digest, and ``make signoff`` ran the slice's sign-off again on the
same database, beside the top's ECO, under the rows and record of 45fd87e:
SIGNOFF OPEN, 25 groups passing (the record check among them), open slack,
electrical and clocks, in 1,782 s.

Our own checks on the slice's final database, run by hand on the run's
layout before the top's stages ended (commit 45fd87e):
``make targets-slice`` passes (utilization 52.0%, SLVT 0.0%), and
``make scan-shift-slice`` passes (four chains of 2,397 or 2,398 flops,
2,598 shift cycles).

Top
---

The top's stages ran on the slice's views of this run (commit 39cbf96's
flow, with the corrections of ``runs/flow_corrections.rst``):

.. code-block:: text

   synthesis to detailed placement  11:19 to 11:39 UTC, 67,216 instances at the floorplan
   tree step        trunk of 11 buffers to the 8 slice clock pins; slice registers 664 ps,
                    top registers 626 ps before balancing, 661 ps after 2 delay buffers;
                    6 far clock leaves moved to their sinks; 20 slew and 6 capacitance
                    misses repaired (67 buffers)
                    setup -179.9 ps, hold -184.1 ps before the timing repair (flow mode);
                    204 setup endpoints repaired (202 buffers, 480 resized), 4,885 hold buffers
   global route     66 cells left driving nothing removed first; 0 overflow, 25.7% of resources
   detailed route   0 violations, 1 h 29 min on 8 threads, peak 19.0 GB
   ECO round 1      before (flow mode, extracted):   setup -74.2 ps, hold -96.9 ps, TNS -10.4 ns
                    after repair, old wires:          setup -21.5 ps, hold +0.3 ps, TNS -0.15 ns
                    2,557 cells changed, 2,886 nets routed again
                    detailed routing in three attempts (two DRT-1231 stops, below); the third
                    ended after its 64 passes with 1,683 of the router's markers
                    after the ECO, extracted again:   setup -87.3 ps, hold -32.4 ps, TNS -0.78 ns
                    the round took 15:33 to 18:33 UTC, peak 23.1 GB
   final            fill, GDS and the database at 18:35 to 18:45 UTC

Against the top of commit 8b6aa47 (run A), the corrections took the hold
buffers from 4,076 at placement and 5,872 in the tree step to none and
4,885, the ECO's setup after its repair from -257.0 ps to -21.5 ps in the
flow's own view, and the cells the ECO changes from 4,611 to 2,557.

Before the ECO the worst setup path ended on the clock gate of the memory
output pins (``u_mem_out/u_pin_gate``), from the input ``mem_out_ready``
through a 256 ps NOR2 on a 52 fF wire; the worst hold, -96.9 ps, was on
``u_counters/u_sync/stage1[0]``'s scan input, which the ECO's hold patch
buffers. The 0.32 ns slew limit was missed on ``u_mem_out/ready_q``'s fanout
(0.558 ns) and on wide ``u_net_out`` entry nets (0.459 ns).

The ECO's detailed routing went from 9,676 violations after its first pass
to 890 after its second, then stopped with ``DRT-1231`` (no access point on
``u_table_broadcast/write_pointer[0]``'s scan input). The stage unrouted that
net too and started the router again, which begins at its first pass: 10,552
violations after it, 1,762 after its second pass, and ``DRT-1231`` again at
the start of its third (``table_freq_east[53]``'s scan input). In the
previous session the run was stopped in the third attempt; in this session
the ECO ran again from the routed database and repeated the same two stops
exactly (the router repeats at a fixed thread count), each attempt about
45 minutes. The third attempt went 11,362, 2,579, 2,452, 1,704 and 1,683
violations in its first five passes, and its remaining 59 passes did no work
(0 s each) and left the count at 1,683: 670 shorts (633 on M2), 515
metal-spacing, 339 end-of-line keep-out, 84 cut-spacing, 66 end-of-line
spacing markers and 9 cut shorts, 1,579 of them between two nets. The stage wrote the database
with them, and the final stage followed.

Sign-off of the top (``make signoff``'s own run, 18:46 UTC, commit
19af58a's pending rows) reported 29 groups and was then ended by the
kernel's out-of-memory killer at 20:23 UTC, in its DRC group (474 of the
deck's windows done): the Python process of ``signoff`` held 10.8 GB when a
second copy of our own checks, started beside it at 20:05 UTC, ran flat
timing sessions of up to 8 GB each next to its six DRC windows. No verdict
was written. What it reported:

==============  ========  ===================================================
Check           Verdict   Figure
==============  ========  ===================================================
slack           open      setup -93.0 ps at SS in func mode (35 of 31,252
                          endpoints, 0.86 ns in all), worst from the input
                          ``mem_out_ready`` into the enable of
                          ``u_mem_out/u_pin_gate``; hold -32.4 ps at FF (58
                          endpoints) and -11.6 ps at TT (2), worst
                          ``u_merge/header_hold[112]`` into a scan input of
                          ``u_mem_out/g_entry[1]``; hold met at SS
electrical      open      14 pins over the 0.32 ns slew limit at SS (5 TT,
                          8 FF), worst 0.350 ns at ``place31021/A``
clocks          open      port skew 66.8 ps at SS against 55.6 ps (38 of
                          2,111 port registers, ``u_mem_in`` early); clock
                          slew 148.3 ps at TT on 19 of 14,067 pins against
                          60 ps
size            open      62,831 cells of the top's own logic against 48,000
ir              fail      VDD 1.76%, VSS 1.78% against 2.4%: it passes, and
                          failed only because the pending row for it had
                          nothing left to cover (row removed in 8cfdcb9)
routing, lvs    pass      sign-off's routing check (LEF rules, opens,
                          shorts) and LVS pass despite the router's markers
drc, levels     not run   the run ended first, before these and goals and
                          record
==============  ========  ===================================================

The other groups passed: lock, design, structure, placement, coverage,
crossings, equiv, grid, bench, macros, gatesim, parasitics, corners, power,
rtl, mutants, exceptions, constrained and sdc. Against the top of run A
(commit 8b6aa47, no ECO) setup went from -366.5 ps to -93.0 ps, hold from
-81.4 ps to -32.4 ps, the slew misses from 115 pins to 14, and the IR drop
at the modelled bumps from 3.34% to 1.78%. The worst setup path is an
input budget: ``mem_out_ready`` arrives 0.445 ns after a reference register
clocked at 628 ps, then passes an input buffer on a 35 fF net and a NOR2
pair into the clock gate's enable. The worst slews are on repeaters
(``place31021``, ``place32009``, ``place31009``, BUFx12f) driven over long
routes by the ECO's BUFx2 wire buffers, and on the leaf buffers of
``u_mem_in``'s gated pin clock.

Top sign-off on the same database
---------------------------------

``signoff run signoff/korora_exc.toml --record -j 6`` then ran on the same
final database and views (the clean-checkout ``build/``), from a clone of
1f76c91, whose pending rows differ from 19af58a's only by the top's rows
(ir removed; slack, electrical and clocks rewritten with the figures
above). It started at 21:23 UTC on 2026-12-26 with nothing else running
beside it, and its DRC group ended 6,509 s in, at 23:12 UTC. Verdict:

.. code-block:: text

   SIGNOFF OPEN korora_exc (not signed off): 24 passed; open: size, slack,
   clocks, electrical, levels; not applicable: frozen, antenna, rebuilt,
   faults, record

==============  ========  ===================================================
Check           Verdict   Figure
==============  ========  ===================================================
slack           open      as above: setup -93.0 ps at SS (35 endpoints),
                          hold -32.4 ps at FF (58), -11.6 ps at TT (2)
electrical      open      as above: 14 pins over 0.32 ns at SS, worst
                          0.350 ns at ``place31021/A``
clocks          open      as above: port skew 66.8 ps at SS, clock slew
                          148.3 ps at TT on 19 pins
size            open      62,831 cells of the top's own logic against 48,000
levels          open      the slice's own run ends in SIGNOFF OPEN
drc             pass      0 judged markers on 635 of the die's 3,172
                          windows (the deck's draw); 475,109 markers lie in
                          18 rules that stock blocks break too and are not
                          judged
ir              pass      VDD 1.76%, VSS 1.78% against 2.4% at the 360
                          modelled bump points of each supply
power           pass      397.3 mW, 375.4 mW of it the eight slices as
                          macros, each at its own run's 46.9 mW
routing, lvs    pass      as above
goals           pass
record          n/a       17 figures written to ``runs/signoff.csv``
                          (commit fe2818b), not compared in a recording run
==============  ========  ===================================================

The figures match the ``make signoff`` run's where both reported. The
remaining groups passed as there: lock, design, structure, placement,
coverage, crossings, equiv, grid, bench, macros, gatesim, parasitics,
corners, rtl, mutants (the one survivor of 30, as in the RTL freeze
record), exceptions, constrained and sdc.

One ``make signoff`` with verdicts at both levels
-------------------------------------------------

``make signoff FLOW_CORES=8 SIGNOFF_JOBS=6`` ran once more from a fresh
clone of fe2818b (the recorded top figures above) over the kept
``build/``, from 23:12 UTC on 2026-12-26. Every stage of both levels was
kept by the digests of its inputs, and the run went straight to sign-off:

.. code-block:: text

   korora_slice  23:13-23:42 UTC  SIGNOFF OPEN korora_slice (not signed off): 25 passed;
                                  open: slack, clocks, electrical; not applicable:
                                  frozen, antenna, rebuilt, levels, goals, faults
   korora_exc    23:42-01:33 UTC  SIGNOFF OPEN korora_exc (not signed off): 25 passed;
                                  open: size, slack, clocks, electrical, levels; not
                                  applicable: frozen, antenna, rebuilt, faults

The record check passes at both levels (17 of 17 figures for the slice, 19
of 19 for the top), and every figure is the same as in the runs above:
slice setup -147.6 ps, hold +0.2 ps, 46.9 mW, IR drop 0.32%; top setup
-93.0 ps, hold -32.4 ps, 397.3 mW, IR drop 1.78%, drc 0 judged markers on
635 windows (its group ended 6,656 s into the run). This is the run whose
verdicts the README gives.

Our own checks
--------------

In the ``make signoff`` from fe2818b, the checks followed the top's
sign-off at 01:38 UTC, one at a time: the layout targets (both pass), the
six flat clock-tree runs and the six flat timing runs finished with the
figures below, the same as in the earlier pass, and the four-state
simulation and targets-fails passed. The run was then stopped at 02:59 UTC
(its process group, by id), ahead of the session's end, in
clock-tree-fails, before flat-timing-fails and the scan shifts. All of
these ran from 01:59 UTC
beside it as ``make -j3 -k flat-timing four-state targets-fails
clock-tree-fails flat-timing-fails scan-shift-slice scan-shift-top`` with
output folders of their own (``CHECKS_OUT=build/hand2/targets
SIM_CHECKS=build/hand2/sim``, the final databases for the scan shift), on
the same databases, netlists and SPEF, ending at 02:28 UTC: four-state,
the three failing cases and both scan shifts pass, and flat timing fails
with the same figures; flat-timing was the only target that failed there.

In the earlier pass (from the clone of 19af58a), ``make signoff`` went on
to its own checks after the top's sign-off ended:
the layout targets (both pass, as below) and five of the six flat
clock-tree runs had finished when it was stopped at 20:50 UTC (its process
group, by id), ahead of the session's end; its flat timing, four-state,
failing-case and scan-shift runs did not start.
The same targets ran as ``make -j4 signoff-checks`` with output folders of
their own (``CHECKS_OUT=build/hand/targets SIM_CHECKS=build/hand/sim``), ended
20:50 UTC, on
the same final databases and on the netlists and SPEF that the sign-off
runs wrote, from 20:05 UTC:

.. code-block:: text

   targets-slice    PASS  utilization 52.0% (14,909 of 28,673 um2), SLVT 0.0%
   targets-top      PASS  channels 11.984 um, edges 4.968 um, SLVT 0.0% of the top's
                          84,765 cells and of the whole design's 687,861
   clock-tree       FAIL  clk, SS: insertion 708.8 ps (limit 590), skew 203.1 ps (limit 100);
                          clk, FF: insertion 497.3 ps, skew 194.6 ps; pclk passes
                          (59.8 ps, 8.2 ps at SS); same in func, capture and shift
   flat-timing      FAIL  SS func: setup -147.6 ps (inside the slices), hold +16.0 ps;
                          into the slices +129.7 / +105.6 ps, out of them +5.8 / +46.8 ps
                          FF func: setup +140.2 ps, hold -32.4 ps (top); into the
                          slices hold -9.2 ps; capture and shift pass at SS and miss
                          the same hold at FF
   four-state       PASS
   *-fails          PASS  targets-fails, clock-tree-fails and flat-timing-fails: each
                          bad input fails as it must
   scan-shift       PASS  slice: 4 chains of 2,397 or 2,398 flops; top: 36 chains, 32 of
                          them through the slices (up to 4,662 flops)

Against the earlier figures (run A with the earlier slice), the flat worst
setup out of the slices went from -363.2 ps to +5.8 ps, and the flat
insertion delay at SS from 684.6 ps to 708.8 ps with skew from 224.7 ps to
203.1 ps. The widest clock slew in the flat view is at the inputs of leaf
buffers (341.5 ps at SS at ``clkbuf_leaf_12_u_mem_in/pin_clk``, 345.8 ps at
FF inside a slice at ``clkbuf_leaf_160_clk_regs``); the SDC sets no
``-clock_path`` slew limit, so the script reports these without a bar.
