Second closure: the top detailed-routed on RTL e6a8474
=====================================================

The slice was rebuilt from synthesis on flow c368208 (RTL e6a8474, which
leaves the slice's own RTL unchanged) and the top was built to detailed
routing beside it, on 8 threads each. The top's stages up to its route ran
on views of the routed slice before its ECO (``make slice-views
SLICE_VIEW_STAGE=5_3_fillcell``, each corner extracted in its own session),
mean register latency 310.2 ps at SS, as in the earlier top runs. The final
slice views replaced them at 05:25 UTC, while the top's detailed route ran.

Slice
-----

The rebuild repeated the signed-off slice exactly, as the flow does at a
fixed thread count::

   [INFO FLW-0956] After the ECO: setup -5.0 ps (slow), hold 5.2 ps (fast), 6 setup and 0 hold endpoints failing, 0 slew and 0 capacitance misses.
   [INFO FLW-0956] After the swap: setup 6.1 ps (slow), hold 5.2 ps (fast), 0 setup and 0 hold endpoints failing, 0 slew and 0 capacitance misses.

``signoff run signoff/korora_slice.toml`` on this rebuild gave SIGNOFF PASS
(record "Second closure: the top's post-route ECO, swap and sign-off on RTL
e6a8474").

Top's repair after global routing
---------------------------------

The first attempt (flow c368208) stalled in the hold part of the repair
after global routing. Hold went from 835 failing endpoints to -14.1 ps, and
then for over 200 rounds each round added a buffer with the total fixed at
-50.0 ps (290 rounds, 390 buffers, stopped by hand after 1 h 40 min). The
worst endpoint is a scan hop between two gate groups of the tree, read on the
tree step's database at FF::

   launch  g_spine[6].in_data_q[56]   clock 369.8 ps, one BUFx2 hold buffer after it
   capture u_deal/stage_data[444]/SI  clock 490.0 ps
   hold slack -79.1 ps, setup slack 917.8 ps

From e772f12 the top's own global-route hook restricts that repair to setup,
and hold is left to the post-route ECO, which patches endpoints on extracted
parasitics.

==============================  ===========  =========  ============  ==========
Run                             Setup at SS  Hold       Overflow      Time
==============================  ===========  =========  ============  ==========
c368208, setup and hold repair  -2.6 ps      stalled    0             stopped
e772f12, setup repair only      -28.2 ps     not read   0             28.8 min
==============================  ===========  =========  ============  ==========

Detailed route
--------------

The detailed route ended with 0 violations after 1 h 52 min on 8 threads,
peak 22.1 GB (05:56 to 07:48 UTC).

After the route
---------------

The top's post-route ECO, threshold-voltage swap, final stage and sign-off
are in the record "Second closure: the top's post-route ECO, swap and
sign-off on RTL e6a8474".
