Slice ECO after routing
=======================

The routed slice (run "slice routing and first sign-off") was repaired by the
ECO stage (``flow/common/eco.tcl``, ``make slice-eco``) in one round on 7
threads. The stage reads extracted parasitics, buffers the four
``scan_out`` ports, sizes up the leaf buffer behind the two clock-slew misses
(``clkbuf_leaf_186_clk_regs`` to a ``BUFx16f``), runs ``repair_design``, setup
and hold repair inside incremental global routing, unroutes every net on a
changed cell and the four wire stubs that an earlier clean-up had left, and
routes again.

Two faults of the earlier stage came out on the way. It timed the routed
database without wires, because ``extract_parasitics`` feeds timing only
through a SPEF that is written and read back, so it read +67 ps where
sign-off read -140 ps. And extraction in the routing session drops the
router's min-area patches (120,118 of them), after which the next detailed
route met over a million violations in its first pass. The stage now extracts
in a second session of itself, which writes only the SPEF.

.. code-block:: text

   worst slack max -140.2   before the ECO (flow, SPEF read back)
   worst slack max -30.8    after repair, old wires on unchanged nets
   Unrouted 1513 nets around 791 changed cells and 4 stubs.
   worst slack max -47.9    after the ECO, extracted again

The round took 68 minutes, 56 of them in detailed routing, which ended with
no violation. Sign-off on the result:

==========================  ===========================  =======================
Check                       Before                       After
==========================  ===========================  =======================
setup, func, SS             -140.2 ps, 668 endpoints     -47.9 ps, 285 endpoints
hold, FF                    -14.1 ps                     +9.2 ps
slew over 0.32 ns, SS       269 pins                     4 pins (worst 0.434 ns)
``scan_out`` port buffers   missing                      present
clock slew, TT              73.7 ps on 2 pins            49.6 ps
``Min_Area`` markers, M1    4                            0
drc, lvs                    pass                         pass
==========================  ===========================  =======================

The remaining setup and slew misses have one cause. With only a SPEF read,
the resizer has no wire estimate for the nets it changes (1,001 warnings
RSZ-0075 of failed buffering), so setup repair could only resize and swap
thresholds, and stalled at -30.8 ps in its own view. The worst path runs from
``u_output_fifo/count[4]`` through the packer and the code engine to
``u_table_builder/seen[234]`` (about 30 cells, the capture clock 47 ps before
the launch). Placement estimates ahead of the SPEF stop ``repair_design``
with EST-0104 (inconsistent parasitics state), so a second round is not yet
run. The VSS drop at ``clkbuf_sram_10`` was not addressed.

Second round (stopped)
----------------------

A second round ran on the first round's database with the stage of commit
1b8f313 (the clock-leaf check found no leaf over 60 ps at SS). Its repair
reached +10.0 ps of setup and +10.1 ps of hold in its own view, with 100
changed cells and 239 nets to route again. Detailed routing then stopped with
DRT-1231 on the scan-enable pin of an untouched flop beside a changed cell
(``u_prefetch/word[27].value[13]``), and the stage's retry took the wires off
that pin's net, the scan enable of every flop. The router went on at 30 GB
with 3,497 violations after its first pass and 2,546 well into its second,
and was stopped after 55 minutes, when the top's routing needed the memory.
The routed database kept the first round's result, on which every figure
above rests.

The stage now stops instead of routing a net of more than 100 pins again, and
``make slice-eco`` runs one round. Both are open questions for a second round:
the pin access next to changed cells, and wire estimates for the resizer.
