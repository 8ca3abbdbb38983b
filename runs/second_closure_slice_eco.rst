Second closure: the slice's post-route ECO
==========================================

The routed slice of the second closure (RTL f0c452f, flow of 9b80856, record
"Second closure: the slice routed") missed setup by 20.8 ps at SS, and the
first ECO stage on it stalled at -19.1 ps and could not route its changes.
This record covers the ECO stage of commit 75a1458, run with
``make slice-eco`` in the project's build on 8 threads.

SRAM clocks
-----------

Every path that the repair could not mend ended at an address pin of the
lane[0] SRAMs, for example::

   u_unpacker/raw_offset[1] -> lane[0].coded.u_lane/u_bank0/u_macro/addr_in[6]
   launch clock 322.2 ps, capture clock 227.1 ps, data 957 ps, slack -20.8 ps

The tree step sets each SRAM feed 20 ps ahead of the registers on the
placement estimate. On the extracted wires the lane[0] feed, a chain of
three delay buffers and four BUFx16f over 200 um, comes out 23 ps faster
than that estimate (263.0 ps against 286.4 ps at the SRAM clock pins, late
arrival), and its early arrival under the derate is 36 ps below that again.
The registers stay where the estimate put them (mean 320.9 ps extracted,
318.3 ps estimated). The address paths of those two SRAMs therefore lose
about 60 ps against the budget in the specification's SRAM section, while
their read paths keep 80 ps.

The ECO now reads, for each SRAM feed, the setup slack into its SRAMs, the
setup slack of their read paths and the hold slack into them at FF, and
puts BUFx2 delay buffers in front of the feed's last buffer, as many as bring
the inputs to the 10 ps margin and as the read paths and hold allow
(``korora_sram_clock_skew``). On this slice only the lane[0] feed needed
them::

   SRAM clock at clkbuf_srams_0_3: setup -20.8 ps into its 2 SRAMs, 80.1 ps on their read paths, hold 42.6 ps, 2 delay buffers.
   SRAM clock at clkbuf_srams_1_3: setup 3.0 ps into its 2 SRAMs, 85.8 ps on their read paths, hold 12.1 ps, 0 delay buffers.
   SRAM clock at clkbuf_srams_3_3: setup 25.0 ps into its 2 SRAMs, 25.6 ps on their read paths, hold 26.8 ps, 0 delay buffers.

The worst path then moved to ``u_encode_front/table_cumul[20]`` at
-20.1 ps, which the repair mends by sizing. Note that the estimate's error
on the feeds belongs to the tree step. It is left there, since changing it
rebuilds the slice from the tree.

=====================  ==================  ==================  ==================
ECO step               Setup at SS         Hold at FF          Slew misses
=====================  ==================  ==================  ==================
before                 -20.8 ps (11)       +7.0 ps             22
SRAM feeds delayed     -20.1 ps (7)        +7.0 ps             22
after repair, 75a1458  +10.0 ps            +10.1 ps            0
after repair, 8c7d469  -19.1 ps (3)        +10.1 ps            0
=====================  ==================  ==================  ==================

The figures are the stage's own, on the extracted wires with placement
estimates on the changed nets, at the flow's setup margin of 10 ps.

Routing the changes
-------------------

Routing only the changed nets with the others held had left new shorts at
the repair's cells in every round (record "Second closure: the slice
routed"). The stage now lets the router work on the whole block over its
kept wires, with the changed cells' nets, the nets of the cells that abut
them and the nets of the route's own three markers unrouted (311 nets
around 100 changed cells and 66 neighbours).

Its first pass took about 17 minutes at a peak of 30.7 GB and left 1,658
markers, the second 742. Four minutes into the third pass the router
stopped on a pin of a cell that no edit touched, in every run of the
stage, whether or not the access points of the first route were cleared
and whether or not the changed cells' neighbours were unrouted::

   [ERROR DRT-1231] Pin u_prefetch/word\[5\].value\[30\]$_DFF_P_/SE does not have access point

The router raises this error when a worker holds a pin none of whose access
points lies inside the worker's box, so it depends on where the third
pass's worker boundaries (offset by five cells of the routing grid) fall
against the pins of nets that arrive already routed. The route of the
unchanged block from scratch never met it. After such a stop the stage
unroutes the nets of the pin's cell and its neighbours and routes again.
In an earlier run of the stage that second attempt passed this pin and
stopped on another, ``u_prefetch/word[15].value[1]/D``.
The stage's last run went through three attempts in one OpenROAD session:

=========  ===========================  ==========================================
Attempt    Markers after passes 1 to 3  End
=========  ===========================  ==========================================
1          1,658, 742, -                stopped in pass 3 on ``word[5].value[30]/SE``
2          2,384, 1,479, -              stopped in pass 3 on ``word[15].value[1]/D``
3          3,125, 2,220, 2,230          2,207 and 2,202 in passes 4 and 5, stopped
=========  ===========================  ==========================================

Each attempt starts from the wires that the attempt before left, so the
markers grow from one to the next. The third attempt passed the third pass
but no longer converged, and it was stopped in its sixth pass, with no time
left for the final stage and sign-off. No attempt came near the 0 markers that the stage needs
before it writes the database, so ``5_route.odb`` stayed as
routed, and the slice's final stage, views and sign-off after the ECO were
not run.

Next
----

The two stops were on untouched cells, so the pins at risk cannot be known
ahead from the ECO's edits. The route of the block from scratch met none,
and ``signoff help closing`` reports an ECO that routed cleanly once every
wire was destroyed and the guides kept, at the cost here of a full detailed
route (2 hours 29 minutes on this slice). That, or moving a stopped pin's
cell by a site before the next attempt, are the candidates.

Not checked
-----------

Whether the changed cells' neighbours needed routing again was not settled:
the first stop came at the same pin with and without them. The path slacks
that the new step reads from path ends were checked against sign-off's on
the routed database (-20.8 ps, 80.1 ps and 43.7 ps for the lane[0] bank 0
SRAM, equal to sign-off's setup report and to a separate session's reading),
not on a database that the ECO wrote.
