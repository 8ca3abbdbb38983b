Top to global route on the new slice
====================================

The top of RTL f0c452f went to global route in a clone of 9b80856 on 4
threads, with views of the new slice written from the slice's global-route
database (placement estimate, mean register latency 307.5 ps at SS), where
the earlier trial had used the first closure's slice views. Two runs were
made: the first with the repair after global routing turned on, the second
also with clock leaves split (commit e606f95). Timing was read in a session
of its own on each ``5_1_grt.odb`` after a fresh global route, as in the
record "Second closure to global route".

Far sinks
---------

The first run's hold repair stopped at -71.3 ps in the tree step and at
-57.6 ps after global routing, each time on the same endpoints, after 3,313
buffers. The worst were scan inputs of ``u_mem_in/data_q`` and the header
parser's registers. Their capture clocks came late through single leaves
with far sinks, which the leaf move of the tree step could not bring within
the limit::

   clkbuf_2_2__f_u_mem_in/pin_clk    (BUFx16f)   56.8 fF   8 leaves
   clkbuf_leaf_31_u_mem_in/pin_clk   (BUFx12f)   115.4 ps at FF, its input wire included
   u_mem_in/data_q[439]/CLK                       505.8 ps, launch 372.2 ps, slack -71.4 ps

The gated trees of the memory ports and the header parser cover registers
spread along the spine, and the builder's clusters there reach beyond its
40 um limit. After the leaf move, the tree step now splits every leaf whose
farthest sink is still over 60 ps of slew at SS in two along its longer
side, and gives the second half a ``BUFx16f`` on the same input net (11
leaves, then 9 in a second round).

Results
-------

=============================  ===================  =====================
At global route                Earlier trial        Leaves split
=============================  ===================  =====================
slice views                    first closure        new slice
hold repair in the tree step   \-                   -52.1 ps, 3,223 buffers
repair after global route      skipped              setup +1.2 ps, hold -9.2 ps (flow's view)
setup WNS at SS                -153.6 ps            -92.9 ps
setup TNS at SS                -50.3 ns             -26.4 ns
hold WNS at FF                 -92.2 ps             -15.3 ps
pins over the slew limit       130                  51
register clock arrival at SS   507 to 688 ps        507 to 616 ps
slice clock pins at SS         \-                   251.8 to 253.5 ps
overflow                       0                    0
=============================  ===================  =====================

Of the 14,298 registers, 11,376 arrive between 520 and 560 ps. The worst
setup endpoints are ``u_deal/stage_data[250]`` from ``u_net_in/count[2]``
and the memory output's pin register ``u_mem_out/pin_data`` (-75 to
-82 ps). The flow's repair after global routing reported +1.2 ps on its own
incremental routes, and a fresh global route reads -92.9 ps on the same
database. That gap was not explained, and the detailed route's extraction
will decide. The normalize change of f0c452f and the new slice views are in
these figures as well as the two flow changes, so the table does not split
their shares.

Not run
-------

Detailed routing, the ECO and sign-off of the top. The top has not been
built on the routed slice.
