Top rebuilt on the frozen RTL
=============================

The top was built again from synthesis on the frozen RTL (c356531) with the
flow of commit a7a8899, against the slice of run "slice ECO after routing"
(one ECO round; its views unchanged, mean register latency 314 ps at SS).
What changed against run "top clock trunk and routing":

- RTL: the escape count adds four group sums in one cycle and their sum in
  the next (``korora_histogram_merge``), in place of a running sum of 31
  counts.
- Scan: each chain through a slice ends on the top register nearest its scan
  output (``korora_scan_end_registers``), 32 registers in all.
- The tree step runs ``repair_design`` after stitching the chains again.
- The flow's constraints time ``rst_n`` and ``presetn`` with a hold check, as
  capture and shift mode do.
- Floorplan: the spine's rows keep 1.8 um from the slice rows, where the
  grid's M5 straps end; the bump model is one half-pitch lattice centred on
  the die.

Flow
----

.. code-block:: text

   floorplan to detailed placement  22:54 to 23:14, 4,076 hold buffers at placement
   tree step    slice registers 676 ps, top registers 634 ps, 2 delay buffers -> 670 ps
                repair_design: 73 buffers on 29 slew and 8 capacitance misses
                setup -350.3 ps (flow mode, worst u_slice3/scan_in[3]), 5,872 hold buffers
   global route 0 overflow, 25.7% of resources
   detailed route 0 violations, 1 h 43 min on 7 threads (peak 17.9 GB), with other runs beside it
   final        fill, GDS merged with the slice's, 6_report

The top's post-route ECO (``make top-eco``) did not complete in this run. Its
first attempt stopped at ``ODB-0440``: the scan outputs' nets carry the ports'
names, so the port buffer's new net could not take it (fixed in 2e17111). The
second attempt was killed by the kernel for memory (19.8 GB) in detailed
routing, beside the sign-off run and the flat timing runs. The third (commit
ea2090d, 5 threads) was stopped at the start of detailed routing, with 7 GB
of memory left, so that the sign-off run could finish. Both later attempts
got as far as the repair, which moved 14 clock leaves to their sinks and
ended, in the flow's own view with the old wires on unchanged nets, at
-257.0 ps of setup (flow mode, scan inputs at the functional period) and
0.0 ps of hold, with 4,611 changed cells and 4,876 nets to route again. A
fourth attempt (commit ea2090d, 7 threads, after the sign-off run) reached
detailed routing: its first pass ended with 15,780 violations, and it was
stopped in its second pass, since it could not end within the session. At
the top, the ECO changes too many cells to route them again cheaply; fewer
hold buffers from the flow (see below) would shrink it. Every figure below
is of the routed database without the ECO.

Sign-off
--------

``signoff run signoff/korora_exc.toml -j 9 --record`` on commit 8b6aa47 (run
A) ended in SIGNOFF OPEN with 23 groups passing, in 80 minutes:

==============  ========  ===================================================
Check           Verdict   Figure
==============  ========  ===================================================
size            open      62,831 cells against 48,000
slack           open      setup -366.5 ps at SS in func mode (981 endpoints),
                          worst ``u_slice6/hist_bins[168]`` into the half sums;
                          hold -81.4 ps at SS, -77.1 ps at FF (up to 464
                          endpoints at FF)
electrical      open      115 pins over the 0.32 ns slew limit at SS, worst
                          on ``test_mode``'s net (2.14 ns)
clocks          open      clock slew 131.7 ps at TT on 29 pins (u_deal's
                          gated branch); port skew 72.7 ps at SS against
                          55.6 ps (161 port registers, ``u_mem_in`` early)
ir              open      VDD 3.32%, VSS 3.34% against 2.4%, both inside the
                          north row's slices
levels          open      the slice's own run is OPEN
drc             pass      0 markers outside the stock ones, on the deck's
                          sampled fifth of the windows
lvs, routing    pass
power           pass      22.3 mW in the top's own cells, 396 mW with the
                          slices, on the workload at TT
others          pass      structure, design, bench, coverage, mutants,
                          gatesim, equiv, rtl, crossings, placement, grid,
                          macros, corners, parasitics, sdc, constrained,
                          exceptions, goals
==============  ========  ===================================================

What the run shows:

- The escape count is off the list of misses, and so are the scan outputs:
  the worst output port has +159.6 ps (``mem_out_data[41]``), against
  -206 ps at ``scan_out[19]`` before.
- The VSS drop at the spine's east edge (59.6 mV, 8.5%) is gone with the
  rows that had no via to the straps. With the bumps on the centred lattice,
  the worst drop is now inside the north row's slices on both rails.
- The worst setup path is a two-cycle path from a slice's counts into the
  half sums, which carries nine ``HB4xp67`` delay cells (about 1.1 ns) that
  the flow's hold repair put there. Sign-off reads +310 ps of hold on it at
  FF, so the delay was not needed. The cells come from the hold repair of
  the detailed-placement hook (``repair.tcl``), before the tree and against
  the modelled clock: the database has none of them after resizing
  (``3_4``) and 5,162 after detailed placement (``3_5``). That session had no
  dont-use list, which the platform's ``*xp*`` pattern would have barred
  them by; the hook now sets it (c948515, not yet run). Whether hold should
  be repaired before the tree at all is open. The tree step's hold repair
  added 5,872 buffers more.
- ``test_mode`` is held at 0 in the flow's constraints, so neither port
  buffering nor ``repair_design`` saw its net. The ECO now frees it for its
  design repair (ea2090d), not yet run.
- Hold: ``scan_in[32]`` into ``u_counters/u_sync/stage1[0]`` (-81 ps), the
  first flop of chain 32 and a synchronizer's first stage, clocked late; the
  ECO's hold patch is meant for it.

Our own checks on this database and run A's netlists and SPEF (with the
slice's run of the same commit):

.. code-block:: text

   make clock-tree   clk SS: registers 504.2 to 684.6 ps over 90,729 pins, SRAMs 459.9 to 647.9 ps
                     insertion 684.6 ps (limit 590), skew 224.7 ps (limit 100), each mode
                     clk FF: insertion 446.6 ps, skew 142.5 ps; pclk passes at both corners
   make flat-timing  SS func setup -363.2 ps, hold -71.1 ps; out of the slices setup -363.2 ps
                     FF func setup +76.0 ps, hold -77.1 ps; into the slices hold -19.0 ps
                     capture and shift: setup met, hold as in func
   make targets-slice targets-top   pass (51.8%, channels 11.984 um, no SLVT)
   make four-state   pass (7,363 samples)
   make scan-shift-slice scan-shift-top   pass: 4 chains in the slice, 36 at the top,
                     chains 0 to 31 of 2,398 or 2,399 flops each through a slice and its end register
