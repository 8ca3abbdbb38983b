Second closure: the top's post-route ECO, swap and sign-off on RTL e6a8474
==========================================================================

The top of RTL e6a8474, detailed-routed on flow e772f12 (record "Second
closure: the top detailed-routed on RTL e6a8474"), went through its
post-route ECO, the threshold-voltage swap and the final stage on 8 threads
(``make top-eco``, ``top-vt``, ``top-final``, all from a checkout of commit
980f477, whose top and slice stage inputs equal e772f12's), on the final
views of the slice rebuilt on flow c368208. Both levels were then signed
off from that checkout, each by ``signoff run`` of its configuration
(``make signoff-slice``, ``make signoff-top``), and the project's own
checks ran from the same checkout (``make signoff-checks``).

Post-route ECO
--------------

Flow's own timing, extracted, slow corner for setup and fast for hold::

   [INFO FLW-0956] Before the ECO: setup -37.4 ps (slow), hold -65.1 ps (fast), 52 setup and 133 hold endpoints failing, 29 slew and 0 capacitance misses.
   [INFO FLW-0956] After repair: setup -30.4 ps (slow), hold 0.0 ps (fast), 87 setup and 0 hold endpoints failing, 13 slew and 0 capacitance misses.
   [INFO FLW-0956] After the ECO: setup -34.6 ps (slow), hold -1.6 ps (fast), 3 setup and 1 hold endpoints failing, 11 slew and 0 capacitance misses.

The repair resized 18 cells and added 49 buffers for slew; its setup part
left no endpoint under its 10 ps margin (54 cells resized, 53 of them to
LVT, 9 buffers removed and 5 added); its hold part added 173 hold buffers,
and 16 hold patches followed (the worst before them -44.0 ps at ``u_deal/stage_data[387]/SI``, a
scan hop). Hold buffers in front of the memory pins' registers
(``u_mem_out/hold35966`` before ``u_mem_out/pin_data[23]/D``) took setup
back to -30.4 ps on the path from ``mem_out_ready``. 967 cells changed,
2,365 nets around them were unrouted, and the whole block was routed again
in the routing session, the 83,414 kept nets along the route stage's
guides. Detailed route: 0 markers, 2 h 04 min on 8 threads, peak 25.9 GB;
the stage ran 15:17 to 17:37 UTC.

After the route the worst setup paths were the input registers of
``mem_in_data`` (``u_mem_in/data_q[291]``, -34.6 ps). Their slews are the
stage's 11 slew misses (8 of them ``u_mem_in/data_q[*]/D``, up to
549 ps in the flow's view). The cause, read in the final database: the
registers sit in the middle of the spine while their ports are on the
east edge. ``data_q[291]`` stands at x = 183.2 um, its port at x = 601.6 um
(die 601.9 um wide), and the repair's buffers stand at 591.4
(``wire11007``, BUFx16f), 478.1 and 380.6 um (``place30171``,
``place30170``, BUFx3), so the last BUFx3 drives about 200 um of wire
(47.4 fF). The repair read 341 ps on that pin with the old wires, and the
new route made it longer.

Threshold-voltage swap
----------------------

::

   [INFO FLW-0956] Before the swap: setup -34.6 ps (slow), hold -1.6 ps (fast), 3 setup and 1 hold endpoints failing, 11 slew and 0 capacitance misses.
   [INFO FLW-0984] 8 cells swapped from RVT to LVT, 0 kept for hold.
   [INFO FLW-0956] After the swap: setup 5.8 ps (slow), hold -1.6 ps (fast), 0 setup and 1 hold endpoints failing, 11 slew and 0 capacitance misses.

Six of the eight swapped cells are the repair buffers in front of
``u_mem_in/data_q[*]``. The final stage followed (fill, report, GDS merge),
done at 18:02 UTC.

Slice sign-off on the rebuild
-----------------------------

``signoff run signoff/korora_slice.toml -j 6`` on the slice rebuilt on flow
c368208 (15:19 to 15:54 UTC, beside the top's ECO)::

   SIGNOFF PASS korora_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +6.1 ps at SS, hold +5.2 ps at FF and 47.68 mW, the figures of
the signed-off slice of flow 4cc0be1.

Top sign-off
------------

``signoff run signoff/korora_exc.toml -j 10`` on the final database, from
18:02 UTC, with nothing but our own checks beside it. The groups it
reported open, each under its row in ``signoff/pending``:

==============  ===================================================================
Group           Figure
==============  ===================================================================
slack           setup -36.8 ps at SS in func mode, 1 of 31,814 endpoints:
                ``scan_in[12]`` to ``u_slice3/scan_in[0]``. The flow times the
                clk chains' scan inputs over nine clk periods once the tree is
                built; func mode times them at the clk period into the slice's
                timing view, whose scan input keeps its setup arc, so the flow
                never saw this path at 1.111 ns (its own worst after the swap
                was +5.8 ps). Hold -1.6 ps at FF in each mode, 1 endpoint,
                ``u_histogram_merge/counts[268]`` to
                ``u_normalize/table_freq[238]/SI``, as in the flow's view
electrical      11 pins over the 0.32 ns slew limit at SS, 8 at TT and at FF,
                worst ``u_mem_in/data_q[291]/D`` at 0.520 ns (the cause above)
clocks          port skew 68.2 ps at SS and 60.0 ps at TT against 55.6 ps (48 of
                2,112 port registers, ``u_mem_in/data_q[170]`` late at 603 ps
                against a mean of 535 ps at SS); clock slew 78.4 ps at TT against
                60 ps on 14 of 14,348 clock pins, worst
                ``g_spine[0].in_max_q[5]/CLK``
==============  ===================================================================

The slack, electrical and clocks groups came 651 s, 646 s and 1,979 s into
the run; size, placement, design, structure, equiv, bench, grid, crossings,
coverage, macros, parasitics, corners, gatesim, power, rtl, lvs, ir,
mutants, exceptions, constrained and sdc passed before 1,984 s.

The verdict, at 19:23 UTC (the DRC group ended 4,840 s into the run)::

   SIGNOFF FAIL korora_exc (not signed off): 24 passed; failed: drc, record; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

routing, lvs, ir and levels passed: 0 router markers, VDD and VSS drop
within 2.4% at the modelled bumps, and the slice's report read by the
levels check. Power 403.47 mW on the workload (each slice at 47.68 mW).
The two failures:

- drc: 18 markers of M6.W.3 and 6 of M7.W.3 ("width may not be an even
  integer multiple of its minimum width") in the deck's 635 windows, all at
  the ends of the top's clock trunk wires, along the spine at x = 74, 225,
  301, 377, 451 and 478 um and at the clk port (301.5, 1.1). The trunk's
  non-default rule in ``flow/korora_exc/clock_pre.tcl`` is 0.064 um wide on
  M6 and M7, twice their 0.032 um minimum; the kit's technology LEF allows
  only 0.032, 0.16, 0.288, 0.416 and 0.544 um there (its width table). The
  first closure's top had no such trunk. The rule is a fault of the flow,
  listed as two rows in ``signoff/pending``; mending it changes the top's
  tree stage and every stage after it, which this record does not include.
- record: ``runs/signoff.csv`` held the first closure's figures of the top
  (setup -93.0 ps, hold -32.4 ps, 67,227 synthesized cells) and no bench
  figures of encode and decode. ``signoff run signoff/korora_exc.toml --only
  size,bench,parasitics,slack,goals,record --record`` renewed those figures
  afterwards (a partial run, no sign-off).

No full sign-off run of the top followed the new pending rows and the
renewed figures, so the top's recorded verdict stays SIGNOFF FAIL.

Our own checks
--------------

``make signoff-checks`` on the same final databases and on the netlists and
SPEF of the two sign-off runs above:

==================  =======  =======================================================
Check               Verdict  Figure
==================  =======  =======================================================
targets             pass     slice utilization 53.0%; channels 11.984 um, edges
                             4.968 um; SLVT 0% at each level and over the design
clock tree          fail     clk at SS 616.4 ps insertion, 128.6 ps skew; at FF
                             421.5 ps, 121.1 ps (590 ps and 100 ps); pclk passes
flat timing         fail     SS func setup -104.9 ps, ``scan_in[12]`` into
                             ``u_slice3/in_max_in[7]/SI``; FF hold -1.6 ps at
                             ``u_normalize/table_freq[238]/SI``; into the slices
                             +82.3 ps setup and +13.5 ps hold, out of them
                             +57.8 ps and +39.0 ps
``scan_en`` timing  pass     slice +3,312.9 ps at its clock gates; top +4,731.0 ps,
                             1,545.4 ps of margin on the slices' share
four-state          pass     0 assertion reports after the resets ended
scan shift          pass     slice 4 chains of 2,409 to 2,410 flops; top 36 chains
failing cases       pass     targets-fails, clock-tree-fails and flat-timing-fails
                             each fail as they must
==================  =======  =======================================================

Next
----

- The clock trunk's non-default rule at a width of the kit's table (0.16 um
  on M6 and M7, or the minimum width with the double spacing alone), from
  the top's tree stage on; this is the one failure of sign-off that no row
  can close.
- Input registers of ``mem_in_data`` beside their ports: the slew misses,
  the three setup paths that needed the swap and the port skew all come
  from registers placed 400 um from their ports. A region for
  ``u_mem_in``'s port registers along the east edge, ahead of global
  placement, is the candidate; it changes the top's floorplan and every
  later stage.
- The clk chains' scan inputs in func mode: the flow's multicycle on them
  hides a path that func mode signs off at the clk period. Either the flow
  times that path at one period in a scenario of its own, or the sign-off's
  func mode is shown not to need it; neither has been done.
- The hold miss of 1.6 ps at ``u_normalize/table_freq[238]/SI`` came from
  the ECO's route; a second ECO round would patch it, at the cost of a
  whole route.
