Second closure: the slice routed
================================

The slice of RTL f0c452f (its units unchanged since a6637ca) went through
the whole flow of commit 9b80856 in the project's build on 8 threads:
``make slice-place``, ``slice-cts`` and ``slice-route``, then
``make slice-final``, ``make slice-views SLICE_VIEW_STAGE=6_final`` and
``make signoff-slice``, with no ECO stage. The repair after global routing
(bounded to 5% of the negative slack) gave -37.2 ps of setup and +10.0 ps of
hold on global-route wires, as in its trial. Detailed routing took 2 hours
29 minutes with a peak of 28.1 GB, and ended with three of the router's
markers, all at SRAM edges::

   Metal Spacing  M2  u_encode_front/_2898_ against u_staging/bank[1].u_sram/u_macro
   Short          M4  net16625 against lane[2].coded.u_lane/u_bank0/u_macro
   Short          M4  net16625 against VDD

Sign-off
--------

``SIGNOFF FAIL`` (23 checks passed). The first closure's slice, signed off
at fe2818b after one ECO round, is beside it.

==========================  ===========================  ===========================
Check                       First closure (fe2818b)      This run (9b80856)
==========================  ===========================  ===========================
setup at SS                 -147.6 ps, 550 endpoints     -20.8 ps, 11 endpoints
hold at FF                  met                          -1.1 ps, 1 endpoint
slew at SS                  54 pins, worst 0.426 ns      22 pins, worst 0.342 ns
port buffers                met                          ``scan_out[0]``, ``[1]``
port skew at SS             69.6 ps against 55.6         met
clock slew at TT            met                          1 pin, 118.9 ps
routing                     0 markers                    3 markers, 1 short in lvs
wire                        482 mm                       521 mm
cell area                   9,873 um2                    10,140 um2
power                       46.9 mW                      47.7 mW
==========================  ===========================  ===========================

The worst setup path runs from ``u_unpacker/raw_offset[1]`` to a lane SRAM's
address (``lane[0].coded.u_lane/u_bank0/u_macro/addr_in[6]``), the path that
the repair after global routing also ended on. The hold miss is the input
port ``table_max[1]`` into ``table_max_in[1]``. The clock slew miss is one
unpacker register, ``u_unpacker/word[3].value[38]``. The ``scan_out``
ports lost their buffers when the tree step stitched the chains again; the
ECO stage buffers them. The ``record`` check failed as well, since
``runs/signoff.csv`` still holds the first closure's figures.

Clock tree on extracted wires
-----------------------------

The tree was balanced on the placement estimate (M5 for clock wires). On
global-route wires the registers had looked like two groups 100 ps apart
(record "Second closure to global route", before the repair after global
routing). The extracted wires show no such split. Arrival at the register
clock pins at SS, by the part of the tree that they hang on, read on this
run's ``5_1_grt.odb`` (placement estimate, then a fresh global route) and
on its ``6_final.odb`` with ``6_final.spef``, by a script that walks each
register's clock up to its gate or to the free tree:

===========================  ===========  =============  ============
Part (registers)             Placement    Global route   Extracted
===========================  ===========  =============  ============
free tree (3,727)            299 to 346   334 to 391     307 to 354
histogram gates (682)        310 to 318   317 to 326     304 to 313
symbol table gates (1,132)   311 to 321   323 to 337     307 to 318
output FIFO words (1,024)    310 to 323   327 to 366     313 to 330
prefetch words (2,048)       314 to 329   321 to 366     310 to 346
unpacker words (1,024)       302 to 341   320 to 370     295 to 348
===========================  ===========  =============  ============

The views give a mean register latency of 310.2 ps at SS. The global-route
estimate overstates the free tree's long branch nets, here by 30 to 40 ps
and on the same tree before the repair after global routing by up to
110 ps, so it is no guide for the tree. The placement estimate comes within
about 10 ps of the extraction.

A tree balanced on global-route wires was tried first, in a clone, before
this was known. It routed the block globally in the tree step, balanced the
free tree's leaves and then the gates and SRAMs on those wires, and trimmed
them again before the flow's global route. Its registers still spread over
80 ps at global route, because the tree step's 2,000 hold buffers change
the clock nets' routes afterwards, and its latency rose to about 420 ps on
that estimate. It also showed that ``korora_free_tree`` counted the clock
gates' clock pins as free registers, since a gate is sequential. The trial
was stopped and none of it was kept, since the extraction above shows the
tree it would have replaced within the port limit.

Not checked
-----------

Flat timing and the flat clock tree need the top, which has not been built
on this slice. The DRC deck ran on 59 of the die's 294 windows, as
``signoff`` draws them.

Post-route ECO
--------------

The ECO stage (commit 8c7d469, which also routes the nets that the route's
markers name) was run on a copy of this build. Its repair did what it should
on extracted parasitics, but its routing with the other nets held did not
converge::

   Before the ECO: setup -20.8 ps (slow), hold 7.0 ps (fast), 11 setup and 0 hold endpoints failing, 22 slew and 0 capacitance misses.
   After repair: setup -19.1 ps (slow), hold 10.1 ps (fast), 3 setup and 0 hold endpoints failing, 0 slew and 0 capacitance misses.
   3 nets named by the detailed route's markers.
   Unrouted 279 nets around 156 changed cells and 0 stubs.
   Routing round 1: 353 nets, 76139 nets held.      7 markers on 13 nets after 12 passes
   Routing round 2: 25 nets, 76199 nets held.       11 markers on 19 nets
   Routing round 3: 59 nets, 76433 nets held.       [ERROR DRT-0218] Guide is not connected to design for net u_prefetch/net12436

The two M4 shorts at the lane SRAM were gone after the first round. Every
marker that it left is a short between a net that the repair made
(``net169xx``) and a held neighbour, as on the first closure's slice, one of
them against the staging SRAM where the route's spacing marker had been. The
cells moved after round 2 left held nets with pins outside their guides
(``DRT-0215``, then ``DRT-0218``), so the stage stopped and kept
``5_route.odb`` as it was. The repair's figures are the flow's own,
extracted once before the repair, with estimates on the changed nets only.

The first closure's slice had ended clean after an ECO round that let the
router work on the whole block. That variant was tried on the same copy,
with the same repair and the same nets unrouted, by a local change to the
stage that calls ``detailed_route`` on the whole block in place of the held
rounds (not committed). Its first pass took 17.5 minutes on 8 threads at a
peak of 28.2 GB and left 1,771 markers, the second 804, and 4 minutes into
the third the router stopped on a pin without an access point, as it had at
the first closure's top::

   [ERROR DRT-1231] Pin u_prefetch/word\[5\].value\[30\]$_DFF_P_/SE does not have access point

Whether the repair touched that cell or its net was not checked. Routing that net and its
cell's other nets again, and running the router once more, is the next step
for this variant; it was not tried.
