Third placement of the slice
============================

We placed the slice again on commit 44c960a, after the throughput work had
moved decoded words through the packer and let a build start in the cycle of
the previous walk's last position. The run went through detailed placement
with timing repair in the detailed placement hook, at SS in func mode with
ideal clocks.

Repair left 484 failing endpoints, the worst on the table builder's walk
position:

.. code-block:: text

   final | 0 | 1482 | 30 | 22 | 68 | +0.1% | -90.539 | -6450.4 | -18004.2 | 484 | u_table_builder/position_index[6]/D

Hold at FF was repaired to +1.6 ps with seven buffers on lane SRAM write data.

==========================  ==========  ==========  =============
Run                         WNS (ps)    TNS (ps)    Placed cells
==========================  ==========  ==========  =============
second placement, c8bd4e8   -136.7      -7,622      64,790
third placement, 44c960a    -90.5       -6,450      70,221
fourth placement, bb7622e   -82.4       -4,624      70,218
==========================  ==========  ==========  =============

The fourth run repeated the third from a clean build after the flow stopped
keeping ABC's buffers (commit bb7622e), so that repair buffers by distance after
placement. Its worst endpoint is the builder's ``select_cumul`` register, on
the same path, with 310 failing endpoints.

The path starts in the code engine's stall and bank-release logic and reaches
the builder's walk enable, which loads the position counter and the running
counts. The fix is to register the walk enable, which costs one cycle of
builder latency per block and must be weighed against the 0.23 cycles of
throughput margin. It was not made in this run. Routing, the clock tree and
sign-off were not run on this database.
