Second closure to global route
==============================

The frozen RTL a6637ca went through the new flow as far as global routing
at both levels: the slice in the project's build from commit 0fc02d4, and
the top in a clone of aeb3825 with the first closure's slice views, since
the new slice had no views yet. Their flow scripts are those of 1bd9316 up
to global routing, less the removal of unused procs. Both
levels route globally with no overflow. Timing was read in a session of its
own on each ``5_1_grt.odb``, after a fresh global route and
``estimate_parasitics -global_routing``, at SS for setup and FF for hold,
with the constraints' derates and uncertainty. Nothing was detailed-routed,
so every figure is an estimate.

========================================  ==================  =================
At global route                           Slice               Top
========================================  ==================  =================
overflow                                  0                   0
wire                                      660 mm              1,987 mm
setup WNS at SS                           -163.2 ps           -153.6 ps
setup TNS at SS                           -77.8 ns            -50.3 ns
hold WNS at FF                            -74.2 ps            -92.2 ps
pins over the slew limit                  176                 130
register clock arrival at SS, derated     317 / 364 / 462 ps  507 / 583 / 688 ps
SRAM clock pins at SS, derated            291 to 323 ps       (in the slices)
========================================  ==================  =================

After the tree step's own repair the slice read +16.0 ps of setup and
+10.0 ps of hold on the placement estimate (2,207 hold buffers), and the
top +0.7 ps and -81.0 ps, so the global-route wires cost both levels about
150 ps.

Slice
-----

The registers fall into two groups about 100 ps apart. Of 9,638, 4,194
arrive between 320 and 340 ps and 2,002 between 420 and 440 ps, and the
latest are the encode front's queue registers at 462 ps. The tree step
balanced its feeds on the placement estimate, and the late group sits
behind feed and branch nets that global routing makes longer, as the
first closure's leaf behind a 60 fF branch did. The routed slice's
extraction later showed no such split (record "Second closure: the slice
routed"): the global-route estimate overstates those nets. The worst setup path starts
in that late group and runs through poorly sized cells::

   u_encode_front/_7572_/CLK            426.9   clock network delay
   u_encode_front/fanout14017/Y  BUFx2   24 loads, 137.6 ps slew
   u_encode_front/_4951_/Y       NOR2x1  23.0 fF, 291.9 ps slew
   u_encode_front/_4952_/Y       INVx1   21.0 fF, 312.3 ps slew, 215.2 ps
   u_encode_front/symbol[9]/D            slack -163.2 ps

The lane's SRAM address path (decode cycle 2) follows at -137.8 ps. The
worst hold is a scan input, ``u_histogram/live_counts[232]`` to
``u_encode_front/shape_threshold[25]/SI``, with 130 ps between the two
registers' clocks at FF. The slew misses (up to 588 ps on the staging
control and the prefetch banks) are nets that the placement repair sized
for the estimate. The flow skips the repair after global routing, which
an earlier far-missed clock had made the detailed router stop on.

Top
---

The top's own registers arrive from 507 to 688 ps, where the slices'
registers sit at 549 ps on the tree step's estimate. The worst setup path
is the memory input port into ``u_mem_in``'s pin register, whose gated
clock comes early against the mean that the port budget counts from, and
then the exponent fold into the spine registers (-143.5 ps) and the
normalized table into ``u_table_broadcast`` (-132.8 ps), a path of about
21 cells that crosses the normalize unit and two of its boundaries in one
cycle.

Repair after global routing
---------------------------

The flow had skipped the repair after global routing since it once stalled
for over 500 rounds. Run again on a copy of the slice's tree-step database
with the repair on and bounded to the worst 5% of the negative slack
(``SKIP_INCREMENTAL_REPAIR=0``, ``TNS_END_PERCENT=5``), it ended in 22
minutes::

   repair_design    final | +0.1% | 4 | 53 | 35 | 0
   repair_timing    final | 24 | 1643 | 89 | 11 | 69 | +0.1% | -37.229 | ... | 34
   hold             final | 0 | 182 | 0 | +0.1% | 10.003
   [INFO FLW-0009] Clock clk slack -38.877

==========================  ==================  ==================
Slice at global route       repair skipped      repair on
==========================  ==================  ==================
setup WNS at SS             -163.2 ps           -37.2 ps
failing endpoints           \-                  34
hold at FF                  -74.2 ps            +10.0 ps
slew and capacitance        176 and 1 pins      0 nets left
==========================  ==================  ==================

The slice's flow now runs this repair, bounded the same way. The top's was
not tried.

Next
----

- Balance both trees on global-route parasitics, not the placement
  estimate, and split the branch nets that grow. This is where the slice's
  two register groups and the top's 181 ps spread come from.
- Try the repair after global routing at the top as well.
- Register the normalized table at the normalize unit's output, so that
  the path to the table broadcast crosses one boundary.
- The top with the new slice's views, once the slice has them.
