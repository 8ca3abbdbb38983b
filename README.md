# Korora-EXC

Korora-EXC is a tANS exponent codec for BF16 tensor traffic. It sits between
an accelerator's on-chip network and an expansion-memory controller,
compresses 16 KB blocks on their way to memory and expands them on the way
back. Sign and mantissa bytes pass raw, and exponents are coded with eight
interleaved tANS states per slice against a 256-state, 32-symbol table carried
in each block's header. The design is built in ASAP7 at 900 MHz as eight
hardened slices (`korora_slice`, 11 SRAMs each) around a top (`korora_exc`).

![Routed top level: eight slices in two rows around the spine](doc/images/layout_top.png)
![Routed slice of the second closure, after its post-route ECO](doc/images/layout_slice.png)

Left, the routed top of the second closure after its post-route ECO and
threshold-voltage swap, with the slices as their abstracts (RTL e6a8474,
flow of e772f12, run from a checkout of 980f477; record
`runs/second_closure_top_eco.rst`). Right, the slice of the second closure
as rebuilt on flow c368208 (RTL e6a8474, whose slice RTL is f0c452f's;
record `runs/second_closure_top_route.rst`). Both pictures are generated
from the final databases by scripts/layout_picture.tcl (`make pictures`).

## Status

The design is not signed off as a whole. It is being closed a second time:
the RTL changed where the first closure's reports showed faults that no flow
setting can remove, and the clock trees, the scan enable and the post-route
ECO were rebuilt to budgets. The slice is signed off: `signoff run
signoff/korora_slice.toml` gives SIGNOFF PASS with setup +6.1 ps at SS, hold
+5.2 ps at FF and 0 router markers, on RTL f0c452f with flow 4cc0be1 and
again on the slice rebuilt on flow c368208 for RTL e6a8474, whose slice RTL
is the same (run from a checkout of 980f477). The top of the second closure,
on RTL e6a8474, is routed and through its post-route ECO, threshold-voltage
swap and final stage (flow of e772f12, same checkout), and `signoff run
signoff/korora_exc.toml` gives SIGNOFF FAIL: drc fails on the clock trunk's
wire width (below), record failed on the first closure's figures (renewed
since by a partial `--record` run), and slack, electrical, clocks and the
encode goal are open under their rows in `signoff/pending` (record
`runs/second_closure_top_eco.rst`). No full sign-off run of the top has
followed the new rows. The targets table below comes from these runs,
except where a row names another.

The specification's limits changed since the first closure's clean-checkout run
(`runs/clean_checkout.rst`): the cells limits are now
96,000 for the slice and 84,000 for the top, twice each level's first
synthesis at the size check's ratio of 1.5 (specification, Size), the
outlines are goals on the die area, and one input alone must run at one
block per 256 cycles in each direction.

Closed:
- specification, interface and design review documents, with the floorplan,
  the sizes derived from storage and logic, the clock-tree budget and its
  derivation, timing budgets and the modelled bumps;
- bit-exact reference model (49 unit tests) and generated bench vectors;
- RTL of both levels at full size and the twelve-run testbench, which passes;
  coverage and the mutants' thresholds pass at both levels (testbench of
  2c9b098 on RTL e6a8474: lines 99.08% and 99.42%, mutants 28 and 29 of 30,
  record `runs/register_reset_and_rate_checks.rst`);
- RTL freeze again at commit f0c452f (record `runs/block_rate_and_paths.rst`).
  After it, an RTL change needs a reason from a report, a review or a
  failing test, written in its commit. The second round cut the slice's
  30-cell control path and four more paths over 20 cells at unit
  boundaries, took every stream input off clock-gate enables, and brought
  one input's blocks back to back from 257 (encode) and 263 (decode) cycles
  to 256.04 and 256.00. After it, e6a8474 keeps a read's value through a
  core reset in the counters and corrects the header parser's assertion,
  each for a failing directed case of the interface document;
- the review of the port change and the decode overlap (design review,
  findings 16 to 19), whose one RTL fault is fixed and covered by the
  decode run;
- the sustained workload at 255.77 cycles per block (goal at most 256),
  on which the bench fails above 256, and the one-input runs, in which every
  slot from the input must start exactly 256 cycles after the one before and
  each block of the set's second pass must reach the output exactly as long
  after its slot start as its twin of the first pass;
- the kit update by script (`make kit`: Liberty without the banned cells,
  M1 to M7 capacitance +10% in the extraction rules and layer RC, nothing of
  the kit copied), `scripts/banned_cells.tcl`, which fails on the frozen
  databases as it must (slice 502 XOR2 and 1,898 XNOR2, the top's own cells
  1,190 and 5,606), and the ECO sign-off configurations
  (`signoff/korora_slice_eco.toml`, `signoff/korora_exc_eco.toml`);
- `make handoff` for either closure (GDS, LEF, netlist, Liberty and SPEF at
  three corners, SDC by mode, pin order from the database), tried on the
  frozen databases, and the integration notes;
- our own checks: layout targets, flat clock tree, flat timing, the
  four-state reset simulation, scan shift of every chain, and a new
  `scan_en` timing check, each seen to fail on a bad input;
- CI (`make ci`), as listed below.

Open:
- The top's clock trunk breaks the kit's M6 and M7 width rules (M6.W.3, 18
  markers, and M7.W.3, 6 markers, in the deck's 635 windows): its
  non-default rule in `flow/korora_exc/clock_pre.tcl` is 0.064 um wide,
  twice the minimum, which the rules forbid and the kit's width table
  (0.032, 0.16, 0.288 um and up) does not hold. Mending it rebuilds the top
  from its tree stage (rows `korora_exc:drc:rule/M6.W.3` and `M7.W.3`).
- Top timing after the ECO and swap: setup -36.8 ps at SS in func mode on
  one path, `scan_in[12]` into `u_slice3`'s scan input, which the flow
  times over nine clk periods once the tree is built and sign-off's func
  mode times at the clk period; hold -1.6 ps at FF on one scan input
  (`u_normalize/table_freq[238]`), left by the ECO's route; 11 slew misses
  (worst 0.520 ns) and the port skew (68.2 ps against 55.6 ps) on the input
  registers of `mem_in_data`, which stand up to 418 um from their ports on
  the east edge; clock slew 78.4 ps at TT on 14 pins. The routed top read -65.1 ps of
  hold at FF (133 endpoints) before its ECO, which patched it to 0.0 ps
  with the old wires.
- The post-route ECO (`flow/common/eco.tcl`) repairs with extracted
  parasitics, legalizes only changed cells, delays an SRAM feed where its
  input paths need it, and then routes the whole block afresh in a session
  of its own: unchanged nets along the route stage's guides, changed nets
  along a new global route. Untouched paths move by up to about 15 ps in
  that route, so the slice's ECO ended at -5.0 ps; the threshold-voltage
  swap after it (`flow/common/vt_swap.tcl`, stage `vt`) swapped seven RVT
  cells for their LVT twins and brought setup to +6.1 ps. At the top the
  ECO ended at -34.6 ps and -1.6 ps in the flow's view, and the swap of
  eight cells took setup to +5.8 ps.
- The kit-update ECO stage (`make slice-kit-eco`, `top-kit-eco`) now hands
  its repaired database to the post-route ECO's routing session (d2049e6).
  Tried as far as the detailed route on the second closure's routed slice
  before its ECO, it swapped 2,493 XOR2 and XNOR2 cells and repaired setup
  to -50.6 ps on five SRAM address inputs (that stand-in lacks the
  closure ECO's delayed SRAM feeds) and hold to +10.0 ps under the new RC
  (`runs/slice_kit_eco.rst`). The top's ECO reads the slice's ECO views
  (`make slice-kit-views`) and GDS, and every session of the ECO closure's
  hand-off extracts with the kit's rules and layer RC and times with its
  Liberty; `make ci` checks those sessions' settings from dry runs, and
  `make banned-cells` also counts the top's merged GDS. None of these has
  run on a database yet. Neither ECO closure exists, so the ECO sign-off and
  release 1.0 have not started.
- encode_block_cycles is 256.04 against its goal of 256, a listed miss
  (`signoff/pending`, row `korora_exc:goals:bench_encode_block_cycles`).
  Every slot from the input starts exactly 256 cycles after the one before,
  which the bench checks, but the bench's window ends on a block whose
  completion offset is one cycle longer than the first's (record
  `runs/block_rate_and_paths.rst`). Data whose statistics
  differ between slices runs at 288.0 cycles per block (bench
  `positional`, specification, Output rate).
- The flat checks of the second closure: the flat clock tree (616.4 ps
  insertion and 128.6 ps skew at SS, against 590 ps and 100 ps) and flat
  timing (setup -104.9 ps at SS on the same scan input path into
  `u_slice3`, hold -1.6 ps at FF), each with its row in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, both directions | 256 cycles per block | 255.77 | bench `workload`, RTL e6a8474 |
| One input alone, encode | 256 cycles per block | 256.04, missed (every slot 256 cycles apart) | bench `encode`, RTL e6a8474 |
| One input alone, decode | 256 cycles per block | 256.00 | bench `decode`, RTL e6a8474 |
| Core clock at SS, slice | 1.111 ns, met when signed off | +6.1 ps setup | signoff, slice, second closure (flow of 4cc0be1, and the rebuild on c368208) |
| Core clock at SS, top | 1.111 ns, met when signed off | -36.8 ps setup, 1 endpoint (`scan_in[12]` into `u_slice3`, func mode); +5.8 ps in the flow's view | signoff, top, second closure |
| Hold, slice | met at every corner | +5.2 ps at FF | signoff, slice, second closure (flow of 4cc0be1, and the rebuild on c368208) |
| Hold, top | met at every corner | -1.6 ps at FF (1 endpoint), met at TT and SS | signoff, top, second closure |
| Slice size | 96,000 cells, bound at 1.5 times | 65,607 cells, buffers and ties aside (72,097 synthesized) | signoff `size`, slice, rebuild |
| Top size | 84,000 cells, bound at 1.5 times | 64,111 cells, buffers and ties aside (68,628 synthesized) | signoff `size`, top, second closure |
| Slice utilization | 52% | 53.0% (goal 50-56%) | `make targets-slice`, rebuild |
| Channels between slices | at most 12 um | 11.984 um, edges 4.968 um | `make targets-top`, second closure |
| SLVT share | at most 32% | 0% at each level and over the design | `make targets-slice targets-top`, second closure |
| Insertion delay, skew | 590 ps, 100 ps | SS: 616.4 ps, 128.6 ps; FF: 421.5 ps, 121.1 ps (flat, every register and SRAM, each mode) | `make clock-tree`, second closure |
| Flat timing | met | SS func: setup -104.9 ps (`scan_in[12]` into a scan input of `u_slice3`), hold +10.6 ps; into the slices +82.3 ps, out of them +57.8 ps setup; FF: hold -1.6 ps at the top, +13.5 ps into the slices | `make flat-timing`, second closure |
| Slice power | | 47.7 mW on the workload | signoff `power`, slice, second closure (flow of 4cc0be1, and the rebuild) |
| Top power | | 403.5 mW on the workload, each slice at 47.7 mW | signoff `power`, top, second closure |
| IR drop, slice | 0.6% | VDD 0.37%, VSS 0.37% | signoff `ir`, slice, rebuild |
| IR drop, top | 2.4% from the bumps | VDD 1.52%, VSS 1.51% | signoff `ir`, top, second closure |
| LVS | clean | pass at both levels | signoff `lvs`, second closure |
| DRC, routing rules | clean | slice: both pass; top: routing passes, DRC fails on M6.W.3 (18) and M7.W.3 (6) at the clock trunk's wire ends, 635 of 3,172 windows; 0 router markers at both levels | signoff `drc`, `routing`, second closure |
| Scan chains | every flop, shift passes | slice 4 chains, top 36 chains (32 through the slices), pass | `make scan-shift-slice scan-shift-top` on the final databases, second closure |
| `scan_en` in shift | inside 6 ns of the 10 ns cycle | slice: +3,312.9 ps at its clock gates; top: +4,731.0 ps, 1,545.4 ps of margin on the slices' share | `make scan-en-timing`, second closure |
| Banned cells after the kit update | none | frozen databases: slice 2,400, top's own 6,796 (before the ECO) | `make banned-cells-fails` |

The throughput rows come from the bench of 2c9b098 on RTL e6a8474. The
rows of the second closure come from runs from a checkout of 980f477 (RTL
e6a8474; record `runs/second_closure_top_eco.rst`): the sign-off rows from
`signoff run` of each level (`make signoff-slice`, `make signoff-top`) on
the final databases, the slice's as rebuilt on flow c368208, and the rows
of our own scripts from `make signoff-checks` on those databases and on
the netlists and SPEF that the two sign-off runs wrote. The first closure's
figures are in its record, `runs/clean_checkout.rst`.
Slack figures are sign-off's, with extracted parasitics and 5% derates.
Figures that rest on the SRAMs' typical-only view are estimates.

## Clean-checkout run of the first closure

`make signoff FLOW_CORES=8 SIGNOFF_JOBS=6` runs from a clean clone with an
empty `build/` (record `runs/clean_checkout.rst`). It spanned three
sessions: each session cloned the current commit again over the kept
`build/`, and the stages whose inputs were unchanged were kept by their
digests. The slice's stages ran from clones of afb0a54 and 39cbf96 (the
same slice inputs), the top's from 39cbf96 and, from its ECO on, 19af58a
(the same top inputs), all on the frozen RTL c356531. The last pass, from
a clone of fe2818b, kept every stage and ran the sign-off of both levels
and our own checks.

| Stage | Figures (OpenROAD logs and sign-off of the run) |
|---|---|
| slice, synthesis to detailed route | 0 overflow, 0 violations; detailed route 2 h 29 min on 8 threads, peak 27.4 GB |
| slice, ECO round 1 | before: setup -336.8 ps, hold -62.2 ps (flow mode); after: -147.6 ps, +0.5 ps; 1,516 cells changed, 0 violations |
| slice, sign-off | `make signoff`'s run at fe2818b: SIGNOFF OPEN, 25 groups passing, as at 19af58a (an earlier run under the rows of 39cbf96 read FAIL; rows and record brought up in 45fd87e) |
| top, synthesis to detailed route | 4,885 hold buffers in the tree step; 0 overflow, 0 violations; detailed route 1 h 29 min, peak 19.0 GB |
| top, ECO round 1 | before: setup -74.2 ps, hold -96.9 ps (flow mode); after repair -21.5 ps, +0.3 ps with the old wires; 2,557 cells changed; routing in three attempts (two `DRT-1231` stops), ending with 1,683 router markers; after: -87.3 ps, -32.4 ps (flow mode, extracted); 3 h, peak 23.1 GB |
| top, sign-off | `make signoff`'s run at fe2818b: SIGNOFF OPEN, 25 groups passing, record among them (figures recorded by `signoff run --record` on the same database at 1f76c91; `make signoff`'s earlier run at 19af58a was ended by the out-of-memory killer in its DRC group) |
| our own checks | targets, four-state and scan shift pass; flat clock tree and flat timing fail (targets table); each failing case fails as it must; `make signoff` at fe2818b ran the targets, flat clock tree, flat timing, four-state and targets-fails, and was stopped at 02:59 UTC; clock-tree-fails, flat-timing-fails and the scan shifts ran beside it as the same make targets |

## Building and testing

The project needs the machine's installed tools: `signoff` (the sign-off
command, which is the project's sign-off), Yosys, OpenROAD with
OpenROAD-flow-scripts at `/opt/orfs/flow`, Verilator, Icarus Verilog,
KLayout and Python 3.11. The ASAP7 kit is read from its installed place and
never copied.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through global placement, `signoff run --early` at both levels, the floorplan check, the four-state reset simulation, the histogram merge's two-cycle check, the slice's scan shift, the settings of the ECO closure's sessions (from dry runs) and the banned-cell count of a merged GDS, each with its failing case |
| `make model` | model unit tests and a rebuild of the bench vectors compared with `tests/cases` |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-eco`, `slice-final`, `slice-views` | the slice's flow by stage |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-final`, `top-views` | the top's flow by stage |
| `make handoff`, `handoff-eco` | for one closure (`base` or `eco`), each level's GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC for func, capture and shift, and the pin order, in `build/handoff/<closure>/<level>` |
| `make kit` | the kit update, derived from the installed platform into `build/kit` |
| `make slice-kit-eco`, `slice-kit-views`, `top-kit-eco` | the kit-update ECO of each level on its frozen database (flow variant `eco`), and the slice's views from its ECO, which the top's ECO reads with the slice's ECO GDS |
| `make banned-cells`, `banned-cells-fails` | banned instances of the ECO databases and of the top's merged ECO GDS, and the check's failure on the frozen ones |
| `make scan-en-timing` | `scan_en` at every SE and test-enable pin against the shift cycle |
| `make bumps` | the top's supply feed points at the modelled bumps (`signoff/korora_exc.bumps.toml`, generated) |
| `make signoff` | both levels to their final databases, `signoff run` on each (the slice's beside the top's flow), then the project's own checks; fails if any part fails |
| `make pictures` | the layout pictures of this page |

`make ci` (run by `.ci/run`) took 20.8 minutes from a clean clone of commit 82f3ce6 (20.9 minutes for ada62e1, 20.0 minutes for ce7d9a0, 20.7 minutes for bc834ad, 19.7 minutes for 94a5659, 18.5 minutes for c6058eb, 20.2 minutes for 75a1458 beside a detailed-routing run, 23.8 minutes for 4f3ee45, 20.1 minutes for f0c452f, 23.0 minutes for 8cfdcb9 beside two sign-off runs, 14.5 minutes for 93bf77a beside a flow run, 11.6 for afb0a54). `build/` holds every result and is rebuilt from the committed files. The flow's own rules go by date, so each flow call first keeps or clears a level's results stage by stage, by the digest of each stage's inputs (`flow/common/stage_reuse.py`; the first stage's digest takes in the RTL files and synthesis keys of the level's design file, the kit, the flow installation, tool versions, settings and, at the top, the slice's record): a checkout laid anew over a kept `build/` goes on from the last stage whose inputs are unchanged, and an edited flow script builds its stage and the later ones again. The flow runs at the thread count that `FLOW_CORES` pins (8), since detailed routing repeats exactly only at a fixed count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level |
| `flow/` | the flow library of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
