First placement of the slice and the top
=========================================

This run took the first complete RTL (commit cbae330) through synthesis, floorplan and placement at
both levels, with scan flops swapped in at the floorplan and the chains stitched by
location after global placement. Timing is at SS with 5% derates, 10% on the SRAMs
and 35 ps of setup uncertainty, read in func mode from the committed constraints,
with ideal clocks up to placement.

The slice synthesized to 67,563 cells (9,436 flops), 2.8 times the 24,000 planned,
so its cells alone would fill 83% of the planned 106 x 160 um outline. We grew the
outline to 139 x 210 um at the planned aspect, which puts the slice at 52% once scan
flops, the tree and repair are added, and the top to 601.9 x 520 um. Most of the area
is storage in flops: the prefetch banks (2,112 flops), the symbol table (1,217), the
unpacker (1,199) and the output FIFO (1,101). With three lanes the slice is only 851
cells and two SRAMs smaller.

After global placement the worst path was decode cycle 2 of the lane recurrence, from
``u_unpacker/field_offset`` through the window select into the lane and on to the
lane SRAM address, at -212 ps. Its start register drives 35 loads through two buffers
(150 ps) and the logic is 22 levels deep:

.. code-block:: text

   u_unpacker/field_offset[1][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   71.3
   u_unpacker/place11579/Y (BUFx2_ASAP7_75t_R)                       221.6
   lane[1].coded.u_lane/_1559_/Y (AO21x1_ASAP7_75t_L)               1234.4
   lane[1].coded.u_lane/u_bank0/u_macro/addr_in[7] (fakeram7_256x32) 1238.2
   slack (VIOLATED)                                                  -212.2

Timing repair on the legal placement sized 649 cells and brought it to -5.4 ps, so
that repair now runs in the detailed placement hook. Allowing SLVT in the repair gave
-5.1 ps with 144 SLVT cells, so the flow stays on LVT and RVT.

==============================  ========  ===========  ==========  ===========  ========
Slice, SS, func                 Cells     Utilization  WNS (ps)    TNS (ps)     Hold FF
==============================  ========  ===========  ==========  ===========  ========
placed, design repair only      70,809    49%          -212.2      -14,450      +0.6
placed, timing repair           70,844    49%          -5.4        -35.0        +0.6
placed, timing repair, SLVT     70,097    49%          -5.1        -25.2        -0.4
==============================  ========  ===========  ==========  ===========  ========

Decode cycle 1 (lane SRAM read, length sum, ``u_unpacker/pointer``) went from -29.6 to
+11.4 ps. Global routing of the placed slice on M2 to M5 had no overflow, with M3 the
fullest layer at 43%.

A later RTL (65,177 cells) was taken on through the clock tree. Its worst path runs
from ``u_encode_front/ready_index`` through the code control and the packer into
``u_table_builder/seen`` in 35 levels and stays at -138 ps after every repair. The
stock tree gives 193 to 443 ps of latency, with the gated histogram branches early,
and 250 to 270 ps of skew. Hold repair then added 12,115 buffers (8.2% of the area,
54% utilization) and left -20 ps at FF.

The top synthesized to 87,264 cells of its own (21,607 flops) against 16,000 planned.
Placed with views of the placed slice, its worst path is the running maximum in
``u_deal`` feeding ``g_spine[3].in_max_q`` across the spine, at -57.1 ps (TNS
-2,290 ps). A global route stopped after five rounds left 491 overflows on M2, M4
and M6 in the middle of the spine, where the histogram buses cross. Global placement
of the top took 32 minutes on four threads.

What was not checked: routing at either level, the top with views of a routed slice,
the SRAM clock arrival, and DRC of the M6 to M7 and M8 to M9 via arrays.
