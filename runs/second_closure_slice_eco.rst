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

Guides
------

A trial of the stage (not committed) that destroyed every signal wire after
the legalization, in the same OpenROAD session as the repair, routed only
2,400 um of wire in three and a half minutes and then stopped on its own
check, since the design was not routed. Its router log read::

   [INFO DRT-0157] Number of guides:     2638

against 769,005 in the flow's route stage. Every one of the three attempts
above read the same 2,638 guides. The stage had routed the block globally
twice in one session, before the repair and after the legalization, and
the second ``global_route`` left guides on a few nets only: in a later run
that counted them, 123 of the changed cells' own nets had none either. The
nets that the stage unrouted therefore reached the router mostly without a
guide, and a pin of such a net has no access point inside any worker box
that the net gets, which is the condition of DRT-1231. The stage was
changed twice on that reading (below); the second run, with a guide on
every net, stopped on the same pin all the same, so the missing guides were
a fault of their own and not the cause of the stops.

Routing afresh (152d925)
------------------------

The stage then wrote ``5_eco_placed.odb`` after the legalization and routed
it in a second session: every signal wire off, one global route (776,428
guides) and a detailed route from scratch. The router ended clean::

   passes 0 to 8   32,138  5,760  4,616  313  47  15  9  9  0 markers
   time            2 h 17 min on 8 threads, peak 29.9 GB

but the stage's own reading on the extracted result (``FLW-0956``) was::

   After the ECO: setup -75.4 ps (slow), hold -40.2 ps (fast),
   53 setup and 65 hold endpoints failing, 76 slew and 0 capacitance misses.

The new global route had sent some unchanged nets round longer ways: the
two-pin net ``u_staging/_0515_`` went from 53.2 um of wire in the route
stage to 186.9 um, ``u_staging/_0505_`` from 101.9 to 167.7 um and
``net10982`` (25 pins, ``place10983``) from 118.3 to 154.0 um (wire lengths
summed over each net's segments in the two databases), while the whole
block's wire grew only from 520.7 to 525.9 mm. The repair had been made
for the old wires, so its slack did not survive. This database was not
signed off.

Kept wires on their own guides (c6058eb)
----------------------------------------

Incremental global routing (``global_route -start_incremental`` before the
edits, ``-end_incremental`` after) stopped in the repair with GRT-0703 (no
segment at a pin), both on the guides stored in the database and after a
fresh global route in the session. The stage therefore does no global
routing in the repair's session. It unroutes the changed cells' nets, their
neighbours' and the route's marker nets (311 nets) and writes
``5_eco_placed.odb``. The routing session stores the route stage's guides
(76,419 nets), routes globally once, so that every net has a guide, puts
the stored guides back on the 76,108 nets that keep their wires, which
follow them, and routes the whole block over those wires. The router read
768,535 guides, and its pin access found an access point on every pin
(``#stdCellPinNoAp = 0``). Its passes left 3,627 and 943 markers (peak
31.4 GB), and 17 minutes into the third pass it stopped on the same pin as
every earlier run of the stage over kept wires::

   [ERROR DRT-1231] Pin u_prefetch/word\[5\].value\[30\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0972] Detailed route 1 stopped on 1 pins without access point; 14 nets on their
   cells and their neighbours are unrouted for the next.

So the stop depends on the kept wires and the third pass's worker offsets,
not on the guides or on stored access points. The route of the block from
scratch, in the route stage and in the trial above, never met it. In
``5_eco_placed.odb`` the stopped cell (an SDFHx1 of the prefetch buffer)
has no changed cell within 3 um, and its nets keep their wires, among them
the scan enable leaf ``scan_en_1183`` of 33 pins (read by a script on the
database). The stage's second attempt unrouted the 14 nets of that cell and
its neighbours and left 4,624 markers after its first pass, as the earlier
attempts had grown theirs; it was stopped there, to leave the machine to
the test run.

Afresh on the route stage's guides (513a26a)
--------------------------------------------

The routing session of c6058eb now takes every signal wire off once the
stored guides are back, so that the 76,108 unchanged nets are routed again
along the route stage's guides and only the 311 unrouted nets follow the
new global route. The repair's session read as before (-20.8 ps before,
+10.0 ps and +10.1 ps after repair, 100 changed cells). The detailed route
from scratch ran clean, with no pin short of an access point in any pass::

   [INFO FLW-0942] Unrouted all 76108 routed signal nets; they keep their guides.
   passes 0 to 11  32,179  5,911  4,955  361  151  64  12  6  6  1  1  0 markers
   [INFO DRT-0267] cpu time = 14:10:15, elapsed time = 02:13:19, memory = 25048.14 (MB), peak = 29937.55 (MB)
   Total wire length = 520462 um.
   [INFO FLW-0956] After the ECO: setup -5.0 ps (slow), hold 5.2 ps (fast),
   6 setup and 0 hold endpoints failing, 0 slew and 0 capacitance misses.

The block's wire stayed at 520.5 mm (route stage 520.7 mm, the route on a
new global route 525.9 mm). The final stage, and then ``signoff run
signoff/korora_slice.toml -j 6 --record`` on its database (35 minutes),
gave::

   OPEN  slack        53 of 54 items passed
         fail setup/func/SS: -0.005034 ns (at least 0), u_unpacker/pointer[6]$_DFFE_PP_/QN to
         u_unpacker/window[27]$_DFFE_PP_/D; 6 of 19782 endpoints miss, by 0.01363 ns in all
   FAIL  electrical   fail pending/*: nothing fails under the pending row korora_slice:electrical
   FAIL  clocks       fail pending/*: nothing fails under the pending row korora_slice:clocks
   PASS  lock placement size structure design equiv grid lvs crossings parasitics corners coverage
         macros bench routing exceptions constrained sdc power drc gatesim ir rtl mutants goals
   figures: setup_slack_ns=-0.005034 hold_slack_ns=0.005225 wire_length_um=5.2046e+05
   SIGNOFF FAIL korora_slice (not signed off): 25 passed; failed: clocks, electrical; open: slack

So the slew, capacitance, clock slew, port skew, scan output and router
marker misses of the slice are gone, and their rows in the pending list
were stale (they are removed). Hold is +5.2 ps at FF. Sign-off's worst path
is the stage's to the picosecond: from ``u_unpacker/pointer[6]`` through
the BUFx5 ``place9863`` (25 pins, 21.2 fF, 130 ps) and the BUFx2
``fanout12906`` (19 pins, 15.0 fF, 107 ps) to ``u_unpacker/window[27]``,
cells that the ECO did not change. The endpoint was not among the seven
that failed before the repair; with every wire laid again, slacks of
untouched paths moved by up to about 15 ps either way, more than the
repair's setup margin of 10 ps.

Setup margin of 30 ps (96091a4, reverted in 94a5659)
----------------------------------------------------

The repair's setup margin went from 10 to 30 ps, and the stage ran again
from the route stage's database, in a separate clone and build folder so
that the database above stayed for its sign-off. The repair reached only
+13.2 ps, on the SRAM address inputs of lane 0 (``addr_in[6]`` of banks 0
and 1, behind an AO31x2 on a 17.5 fF net), and changed 393 cells in place
of 100 (1,423 nets unrouted around them). The route ran clean again::

   [INFO FLW-0956] After repair: setup 13.2 ps (slow), hold 10.1 ps (fast), 0 setup and 0 hold endpoints failing, 0 slew and 0 capacitance misses.
   [INFO FLW-0942] Unrouted all 74994 routed signal nets; they keep their guides.
   passes 0 to 8   32,202  5,816  4,647  393  110  34  26  26  0 markers
   [INFO DRT-0267] cpu time = 15:38:47, elapsed time = 02:15:58, memory = 25415.83 (MB), peak = 30019.90 (MB)
   [INFO FLW-0956] After the ECO: setup -32.1 ps (slow), hold 4.1 ps (fast), 14 setup and 0 hold endpoints failing, 0 slew and 0 capacitance misses.

The worst path, to ``u_prefetch/read_data[11]``, runs through the repair's
buffer ``u_prefetch/fanout12391`` (BUFx4), whose net of 35.9 fF took
127 ps to its far OR2x2 input: a net that the repair changed, routed on the
session's new global route, not on a stored guide. So a wider margin
changed more nets, and more of them left their estimates. The database
was not signed off (the stage's reading had matched sign-off's to the
picosecond in both earlier cases), and the margin went back to 10 ps, which
makes the committed flow rebuild the database above.

Threshold-voltage swap after the ECO (4cc0be1)
----------------------------------------------

The last few picoseconds need no routing at all: the kit's RVT and LVT
cells have the same size, pins and routing-layer obstructions (their LEF
files differ only in the threshold implant layers), so a cell swapped from
RVT to LVT keeps every wire and the extracted parasitics. A stage of its
own, ``vt`` (``flow/common/vt_swap.tcl``, ``make slice-vt``), runs after the
ECO on a copy of its result: it extracts the database in a session of its
own, then, for the worst failing setup path at SS, tries each RVT cell on
the data path (cells that drive a clock net excepted) as its LVT twin and
keeps the one that gains that path the most, unless the swap takes the
worst hold at FF under the smaller of its start and 2 ps. It stops when the
worst path meets a 5 ps margin or no swap gains it. On the database above::

   [INFO FLW-0956] Before the swap: setup -5.0 ps (slow), hold 5.2 ps (fast), 6 setup and 0 hold endpoints failing, 0 slew and 0 capacitance misses.
   Swapped u_unpacker/_19492_ to AO211x2_ASAP7_75t_L on the path to u_unpacker/window[27] (-5.0 ps to 11.8 ps): worst setup -3.2 ps
   Swapped u_unpacker/_19560_ to OA33x2_ASAP7_75t_L on the path to u_unpacker/window[34] (-3.2 ps to 6.9 ps): worst setup -1.8 ps
   Swapped u_size_bound/fanout12527 to BUFx3_ASAP7_75t_L on the path to u_size_bound/limits[15] (-1.8 ps to 36.4 ps): worst setup 2.2 ps
   Swapped u_unpacker/fanout12903 to BUFx3_ASAP7_75t_L on the path to u_unpacker/window[46] (2.2 ps to 25.1 ps): worst setup 3.7 ps
   Swapped u_unpacker/place8541 to BUFx3_ASAP7_75t_L on the path to u_unpacker/window[45] (3.7 ps to 11.6 ps): worst setup 3.8 ps
   Swapped u_unpacker/fanout12906 to BUFx2_ASAP7_75t_L on the path to u_unpacker/window[38] (3.8 ps to 19.7 ps): worst setup 4.9 ps
   Swapped u_unpacker/_19947_ to OR3x1_ASAP7_75t_L on the path to u_unpacker/window[7] (4.9 ps to 19.7 ps): worst setup 6.1 ps
   [INFO FLW-0957] The swap: 0 instances added, 0 removed, 7 resized, 0 moved.
   [INFO FLW-0956] After the swap: setup 6.1 ps (slow), hold 5.2 ps (fast), 0 setup and 0 hold endpoints failing, 0 slew and 0 capacitance misses.

(swap lines shortened: each also gives the hold, 5.2 ps throughout.) The
stage took about 6 minutes. The final stage and the views followed, and
``signoff run signoff/korora_slice.toml -j 6 --record`` on that database
(38 minutes) gave::

   FAIL  slack        54 of 55 items passed
         fail pending/*: nothing fails under the pending row korora_slice:slack: remove the row
   PASS  lock size placement structure design crossings equiv grid lvs electrical parasitics
         corners coverage bench power macros ir exceptions clocks constrained sdc routing gatesim
         drc rtl mutants goals
   figures: setup_slack_ns=0.006062 hold_slack_ns=0.005225 power_mw=47.683 wire_length_um=5.2046e+05
   SIGNOFF FAIL korora_slice (not signed off): 27 passed; failed: slack

So every check of the slice passed and only the stale pending row failed;
the row was removed and the run repeated on the same database
(``signoff run signoff/korora_slice.toml -j 6 --record``, 38 minutes)::

   SIGNOFF PASS korora_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures (setup +6.1 ps at SS, hold +5.2 ps at FF, 47.7 mW).
The run's table in ``runs/signoff.csv`` comes from it. This is the slice of
the second closure: RTL f0c452f, flow of 4cc0be1.

Next
----

The top of the second closure is built again on this slice's views: its
digest takes in the slice's stage record, so the top goes back to synthesis.

Not checked
-----------

Whether the changed cells' neighbours needed routing again was not settled:
the first stop came at the same pin with and without them. The path slacks
that the new step reads from path ends were checked against sign-off's on
the routed database (-20.8 ps, 80.1 ps and 43.7 ps for the lane[0] bank 0
SRAM, equal to sign-off's setup report and to a separate session's reading),
not on a database that the ECO wrote.
