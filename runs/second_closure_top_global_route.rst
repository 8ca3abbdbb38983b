Second closure: the top to global route on the routed slice
===========================================================

The top of the second closure (RTL f0c452f, flow of commit 056ec15) was
built in the project's build on 8 threads, from synthesis to global
routing, with ``make top-cts`` and then the flow's global-route target. The
slice views came from the routed slice before its ECO (``5_route.odb`` with
the sign-off extraction of that database, the three corners written one a
session by ``flow/common/views.tcl``), mean register latency 310.2 ps at SS.
Synthesis to the end of global routing took 1 hour 25 minutes.

Since the run started, the slice's ECO scripts changed, so the stage record
of this build no longer matches and ``make`` will build the top again from
synthesis. The figures below are the flow's own.

Trunk supplies
--------------

In the run before this one, every one of the 18 trunk buffers reached global
routing without VDD and VSS (36 supply pins unconnected, read on
``5_1_grt.odb``). The tree step makes them ``dont_touch`` and only then
calls ``global_connect``, which skips such cells::

   [WARNING ODB-0383] clkbuf_trunk_center_0 is marked do not touch and will be skipped in global connections.

The tree step now connects supplies before it sets ``dont_touch`` (commit
056ec15), and this run was built with that change.

Tree step
---------

The register groups were balanced with 244 delay buffers (groups from 191
to 570 ps before, 547 to 562 ps after, on the placement estimate at SS),
and 12, then 10 leaves with far sinks were split. Setup repair in the tree
step reached +1.3 ps, but its hold repair stopped at -85.3 ps at FF after
4,595 buffers (RSZ-0064), on scan inputs such as
``u_deal/stage_data[443]/SI``, whose launch flop hangs on another gate::

   launch  g_spine[6].in_data_q[19]   clock 363.0 ps at FF (9 delay buffers ahead of its gate)
   capture u_deal/stage_data[443]     clock 489.2 ps at FF (leaf buffer 78.5 ps to 16 sinks)
   slack -85.1 ps

The mean arrivals of the two groups at FF are only 19 ps apart (419.5 ps
and 438.9 ps), against 647.4 and 638.2 ps at SS. The miss comes from the
spread inside the groups, whose leaves still reach far sinks, not from the
delay chains. Over all 40 groups the FF to SS ratio of the mean arrival
lies between 0.60 and 0.68.

Global route
------------

The global route had no overflow (26.0% of the resources used, the most on
M4 at 42.4%). The repair after it, bounded to 5% of the negative slack,
took setup from -88.4 ps (98 endpoints) to -0.1 ps (1 endpoint) and hold to
+10.0 ps with 375 more buffers:

==================================  ===========  ==========  ========
Run                                 Setup at SS  Hold at FF  Overflow
==================================  ===========  ==========  ========
earlier trial, fresh global route   -92.9 ps     -15.3 ps    0
this run, the flow's repair         -0.1 ps      +10.0 ps    0
==================================  ===========  ==========  ========

The first row is the trial of record "Top to global route on the new
slice", read by a fresh session that routed the trial's database globally
again. The flow's own repair on that trial had reported +1.2 ps,
and that gap is not explained, so this run's figure needs the same fresh
reading, or better the extracted one after detailed routing, before it is
taken as the top's timing.

Not done
--------

The top was not detailed-routed in this run, since the slice's ECO routing
held 31 GB of the machine's 47 GB for its whole length and the top's routing
needs about 19 GB. Flat timing, the flat clock tree and sign-off of the top
therefore remain open.
