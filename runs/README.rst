Runs
====

Each row is one run of the flow or of the bench that decided something. Slack
is at SS in func mode with 5% derates and 35 ps of setup uncertainty, hold at
FF. Placement-stage timing uses ideal clocks. A dash means the run did not
reach or did not measure that figure. Records of the runs follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - first placement, design repair only
     - cbae330
     - slice
     - detailed placement
     - -212.2
     - -14,450
     - +0.6
     - 0 (global route)
     - \-
     - 70,809
     - 49%
   * - first placement, timing repair
     - cbae330
     - slice
     - detailed placement
     - -5.4
     - -35.0
     - +0.6
     - \-
     - \-
     - 70,844
     - 49%
   * - first placement, timing repair with SLVT
     - cbae330
     - slice
     - detailed placement
     - -5.1
     - -25.2
     - -0.4
     - \-
     - \-
     - 70,097
     - 49%
   * - second placement, timing repair
     - c8bd4e8
     - slice
     - detailed placement
     - -136.7
     - -7,622
     - \-
     - \-
     - \-
     - 64,790 (placed)
     - \-
   * - third placement, timing repair
     - 44c960a
     - slice
     - detailed placement
     - -90.5
     - -6,450
     - +1.6
     - \-
     - \-
     - 70,221 (placed)
     - \-
   * - fourth placement, ABC buffers removed
     - 44c960a (flow bb7622e)
     - slice
     - detailed placement
     - -82.4
     - -4,624
     - +1.0
     - \-
     - \-
     - 70,218 (placed)
     - about 50%
   * - fifth placement
     - 2879804
     - slice
     - detailed placement
     - -14.0
     - -63
     - +18.1 (SS)
     - \-
     - \-
     - 74,188 (placed)
     - 50%
   * - slice clock tree, stock SRAM tree
     - 2879804
     - slice
     - clock tree
     - -20.3
     - -132
     - -6.7
     - \-
     - \-
     - 90,106
     - 55%
   * - slice clock tree, SRAMs hung, chains by branch
     - 2879804
     - slice
     - clock tree
     - -28.1
     - -222
     - +10.0
     - \-
     - \-
     - 78,502
     - 52%
   * - slice routing and first sign-off
     - 2879804
     - slice
     - detailed route, GDS
     - -140 (signoff)
     - -23,980
     - -14 (signoff FF)
     - 0 (global route)
     - 4 (signoff routing), DRC and LVS pass
     - 74,403
     - 51.7%
   * - clock tree trial
     - c8bd4e8 (before the commit)
     - slice
     - clock tree
     - -138
     - \-
     - -20
     - \-
     - \-
     - 65,177 (synthesis)
     - 54%
   * - first placement
     - cbae330
     - top
     - detailed placement
     - -57.1
     - -2,290
     - \-
     - 491 (global route stopped)
     - \-
     - 87,264 (synthesis)
     - \-

   * - second placement, whole maximum in the input stage
     - before 2879804
     - top
     - detailed placement
     - -125.8
     - -794
     - +36.6 (SS)
     - 242 (global route)
     - \-
     - 91,372 (placed)
     - \-
   * - second placement, soft blockages
     - 2879804
     - top
     - detailed placement
     - -1.7
     - -7.7
     - +11.6 (SS)
     - 1,340 (global route)
     - \-
     - 92,422 (placed)
     - \-
   * - second placement, rows beside the slices cut
     - 2879804
     - top
     - detailed placement
     - -4.2
     - -4.5
     - +36.9 (SS)
     - 0 (global route)
     - \-
     - 77,766 (placed)
     - \-
   * - top clock tree trial (stock builder, no repair)
     - ef35100
     - top
     - clock tree
     - -2.5 placed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - slice ECO after routing (one round)
     - 2879804
     - slice
     - GDS, sign-off
     - -47.9
     - -4,581
     - +9.2
     - \-
     - 0 (router), drc pass
     - 74,602
     - 51.8%
   * - top placement with the tree modelled
     - 77d208a
     - top
     - detailed placement
     - -168.8 (flow mode)
     - -989
     - -177.8 (ideal)
     - \-
     - \-
     - \-
     - \-
   * - top clock trunk and routing
     - 77d208a
     - top
     - GDS, sign-off
     - -106
     - -18,580
     - -100 (-123 at SS)
     - 0 (global route)
     - 0 (router), drc pass
     - 83,376 own
     - \-
   * - slice ECO, second round (stopped in detailed routing)
     - 2879804
     - slice
     - repair, detailed route stopped
     - +10.0 (own view)
     - 0.0 (own view)
     - +10.1 (own view)
     - \-
     - 3,497 (first pass)
     - \-
     - \-
   * - top rebuilt on the frozen RTL (run A, no ECO)
     - c356531
     - top
     - GDS, sign-off
     - -366.5
     - -93,030
     - -77.1 (-81.4 at SS)
     - 0 (global route)
     - 0 (router), drc pass
     - 88,633 own
     - \-
   * - top trial 1 on the corrected flow (stopped in global route)
     - c356531
     - top
     - tree step
     - -562.4 (flow mode)
     - -111,948
     - -110.3 (after repair)
     - \-
     - \-
     - \-
     - \-
   * - top trial 2 on the corrected flow (earlier grid)
     - c356531
     - top
     - global route
     - -75.6 (flow mode)
     - -810
     - -113.5 (after repair)
     - 0 (global route)
     - \-
     - \-
     - \-
   * - clean-checkout run, slice (one ECO round)
     - c356531
     - slice
     - GDS, sign-off
     - -147.6
     - -35,400
     - +0.2
     - 0 (global route)
     - 0 (router), drc pass
     - 75,387
     - 52.0%
   * - clean-checkout run, top (one ECO round)
     - c356531
     - top
     - GDS, sign-off
     - -93.0
     - -856
     - -32.4 (-11.6 at TT)
     - 0 (global route)
     - 1,683 (router, after the ECO), drc pass
     - 84,765 own
     - \-
   * - second closure, slice to global route
     - a6637ca
     - slice
     - global route
     - -163.2
     - -77,800
     - -74.2
     - 0
     - \-
     - 76,542
     - \-
   * - second closure, slice to global route, repair after it
     - a6637ca
     - slice
     - global route
     - -37.2
     - \-
     - +10.0
     - 0
     - \-
     - \-
     - \-
   * - second closure, top to global route (first closure's slices)
     - a6637ca
     - top
     - global route
     - -153.6
     - -50,300
     - -92.2
     - 0
     - \-
     - 80,244 own
     - \-
   * - second closure, slice routed, signed off without ECO (9b80856)
     - f0c452f
     - slice
     - sign-off
     - -20.8
     - -117
     - -1.1
     - 0
     - 3 markers
     - \-
     - \-
   * - top to global route, leaves split, repair after it (trial)
     - f0c452f
     - top
     - global route
     - -92.9
     - -26,400
     - -15.3
     - 0
     - \-
     - \-
     - \-
   * - second closure, slice ECO, SRAM feeds delayed, whole-block routing (75a1458)
     - f0c452f
     - slice
     - ECO repair; routing stopped (DRT-1231)
     - +10.0 (ECO's own)
     - \-
     - +10.1
     - \-
     - 742 markers after two passes
     - \-
     - \-
   * - second closure, top to global route on the routed slice (056ec15)
     - f0c452f
     - top
     - global route
     - -0.1 (flow's repair)
     - \-
     - +10.0
     - 0
     - \-
     - \-
     - \-
   * - second closure, slice ECO routed from scratch (152d925)
     - f0c452f
     - slice
     - ECO, extracted by the stage
     - -75.4 (ECO's own)
     - -687.0
     - -40.2
     - \-
     - 0 markers
     - \-
     - \-
   * - second closure, slice ECO over kept wires, every net guided (c6058eb)
     - f0c452f
     - slice
     - ECO repair; routing stopped (DRT-1231)
     - +10.0 (ECO's own)
     - \-
     - +10.1
     - \-
     - 943 markers after two passes
     - \-
     - \-
   * - second closure, slice ECO afresh on the route stage's guides (513a26a)
     - f0c452f
     - slice
     - ECO and sign-off
     - -5.0
     - -13.6
     - +5.2
     - \-
     - 0 markers
     - \-
     - \-
   * - second closure, slice ECO afresh, setup margin 30 ps (96091a4)
     - f0c452f
     - slice
     - ECO, extracted by the stage
     - -32.1 (ECO's own)
     - \-
     - +4.1
     - \-
     - 0 markers
     - \-
     - \-
   * - second closure, slice ECO of 513a26a, then threshold-voltage swap (4cc0be1)
     - f0c452f
     - slice
     - swap and sign-off
     - +6.1
     - 0
     - +5.2
     - \-
     - 0 markers
     - \-
     - \-
   * - second closure, slice rebuilt on flow c368208 (ECO, swap)
     - e6a8474
     - slice
     - swap
     - +6.1 (flow's own)
     - 0
     - +5.2
     - \-
     - \-
     - \-
     - \-
   * - second closure, top, setup and hold repair after global route (c368208)
     - e6a8474
     - top
     - global route, repair stopped in its stalled hold part
     - -2.6 (repair's own)
     - \-
     - -14.1 (repair's own)
     - 0
     - \-
     - \-
     - \-
   * - second closure, top, setup-only repair after global route (e772f12)
     - e6a8474
     - top
     - detailed route
     - -28.2 (repair's own, global route)
     - \-
     - \-
     - 0
     - 0 router markers
     - \-
     - \-
   * - second closure, slice rebuilt on flow c368208, sign-off (980f477)
     - e6a8474
     - slice
     - sign-off
     - +6.1 (signoff)
     - 0
     - +5.2 (signoff FF)
     - \-
     - 0 markers, DRC and LVS pass
     - \-
     - 53.0%
   * - second closure, top post-route ECO (980f477, flow of e772f12)
     - e6a8474
     - top
     - ECO
     - -34.6 (flow's own, extracted)
     - -76.8
     - -1.6
     - \-
     - 0 router markers
     - \-
     - \-
   * - second closure, top ECO, then threshold-voltage swap and sign-off (980f477)
     - e6a8474
     - top
     - swap, final and sign-off
     - +5.8 (flow's own); -36.8 (signoff, func, scan_in[12] into u_slice3)
     - -36.8 (signoff)
     - -1.6 (signoff FF)
     - \-
     - 2 rules failed (M6.W.3, M7.W.3, 24 markers in 635 windows); 0 router markers, LVS passes
     - \-
     - \-

Bench figures (``FIGURE block_cycles`` of the workload run, mean cycles per
block in steady state, goal at most 256):

========  =================
Commit    Cycles per block
========  =================
4101f48   263.3
c8bd4e8   258.5
44c960a   255.8
c356531   255.77
f0c452f   255.77
e6a8474   255.77
========  =================

RTL freeze
----------

The RTL is frozen at commit c356531, whose last change splits the top's
escape count into two adder stages. At that commit the top's bench passes its
twelve runs at 255.77 cycles per block, coverage is 99.2% of lines and 98.8%
of branches, and the mutants are caught 29 of 30 and 20 of 20
(``signoff run --only lock,design,bench,coverage,mutants``). After the
freeze, an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

The RTL was frozen again at commit f0c452f, after the second round of
changes that the first closure's reports called for (record "Long paths,
input ports and block rate"), the last of them from the global route of
the second closure. At that commit the top's bench passes its
twelve runs at 255.77 cycles per block for the workload, 256.04 for encode
and 256.00 for decode from one input alone, and ``make ci`` passed on
c69bd74 and on 1bd9316 (RTL a6637ca), which differs from the freeze only in
the normalize unit's last step; that change passed the bench and coverage at
both levels when committed.

Commit e6a8474 changed the RTL after that freeze, for failing directed
cases of the interface document: the counters no longer reload a read's
value during a core reset, and the header parser's assertion allows the
accept of the same cycle (record "Register reads cut by a core reset, the
header parser's assertion and one input's rate"). Only the counters' change
alters logic, and it is in the top's own logic.

The one surviving mutant holds bit 968 of the header queue's entries at 0,
which is bit 8 (the value 256) of symbol 8's frequency in the fourth entry.
By reasoning, not by proof, no block can set it: the block's largest
exponent always counts in symbol 0, so every other symbol's frequency is at
most 255. No bench can catch it, and it stays listed here.

Records
-------

The records are kept beside this table, one file a run, each titled by its
run.
