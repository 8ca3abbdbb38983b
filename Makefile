# Korora-EXC build, test and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci model model-test model-cases model-check

all: model

# reference model and bench vectors
model: model-test model-check

model-test:
	$(PYTHON) -m unittest discover -s model

model-cases:
	$(PYTHON) model/gen_cases.py tests/cases

# rebuilds the vectors in build/ and fails if they differ from the committed ones
model-check:
	rm -rf build/model/cases
	mkdir -p build/model
	$(PYTHON) model/gen_cases.py build/model/cases > build/model/cases.log
	diff -r -q -x floorplan_bad.def tests/cases build/model/cases


# bench, lock and mutants at both levels, each run in its own folder
.PHONY: bench bench-slice bench-top
bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/korora_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/korora_slice

bench-top:
	$(SIGNOFF) run signoff/korora_exc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/korora_exc

include flow/kit.mk
include flow/Makefile.flow
include scripts/checks_sim.mk
include scripts/checks_flow.mk

# scan shift on the CI's globally placed slice, whose chains are already stitched
.PHONY: ci-scan ci-sim
ci-scan: $(SLICE_PLACED)
	$(MAKE) scan-shift-slice scan-shift-fails SCAN_SLICE_DB=$(SLICE_PLACED)

ci-sim: four-state four-state-fails merge-hold merge-hold-fails ci-scan

# the test command
ci: model bench ci-flow ci-sim

# layout pictures for the README, from the final databases where they exist, else the placed ones
.PHONY: pictures
pictures:
	mkdir -p build/pictures
	DB=$(lastword $(wildcard $(SLICE_RESULTS)/3_5_place_dp.odb $(SLICE_RESULTS)/6_final.odb)) PICTURE=build/pictures/slice.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_picture.tcl
	DB=$(lastword $(wildcard $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/6_final.odb)) PICTURE=build/pictures/top.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_picture.tcl
	convert build/pictures/slice.png -resize 360x360 -colors 32 doc/images/layout_slice.png
	convert build/pictures/top.png -resize 480x480 -colors 32 doc/images/layout_top.png

# Supply feed points of the top at the modelled bumps, from its floorplan's grid
.PHONY: bumps
bumps:
	DB=$(TOP_RESULTS)/2_floorplan.odb OUT=signoff/korora_exc.bumps.toml openroad -no_init -exit scripts/bump_sources.tcl

# Sign-off of both levels from their final databases, then the project's own checks. Every
# part runs, and the target fails if any of them failed. The slice's sign-off run goes
# side by side with the top's flow, which needs only the slice's views and GDS; the top's
# run starts once the slice's report is written, since its levels check reads it.
SLICE_FINAL = $(SLICE_RESULTS)/6_final.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.odb
SIGNOFF_JOBS ?= 6
.PHONY: signoff signoff-slice-layout signoff-slice signoff-top-layout signoff-top signoff-checks
# The ECO writes the routed database only at its end, so a failed ECO leaves it as routed:
# the final stage then goes on from it, and the target fails at its end.
signoff-slice-layout:
	$(MAKE) slice-route
	status=0; \
	$(MAKE) slice-eco || status=1; \
	$(MAKE) slice-vt || status=1; \
	$(MAKE) slice-final && $(MAKE) slice-views SLICE_VIEW_STAGE=6_final && exit $$status

signoff-slice:
	$(SIGNOFF) run signoff/korora_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/korora_slice

signoff-top-layout:
	$(MAKE) top-route
	status=0; \
	$(MAKE) top-eco || status=1; \
	$(MAKE) top-vt || status=1; \
	$(MAKE) top-final && exit $$status

signoff-top:
	$(SIGNOFF) run signoff/korora_exc.toml -j $(SIGNOFF_JOBS) --out build/signoff/korora_exc

signoff-checks:
	status=0; \
	for target in targets-slice targets-top clock-tree flat-timing scan-en-timing four-state targets-fails clock-tree-fails flat-timing-fails; do \
		$(MAKE) $$target || status=1; \
	done; \
	$(MAKE) scan-shift-slice scan-shift-top SCAN_SLICE_DB=$(SLICE_FINAL) SCAN_TOP_DB=$(TOP_FINAL) || status=1; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) signoff-slice-layout || status=1; \
	mkdir -p build; \
	$(MAKE) signoff-slice > build/signoff_slice.log 2>&1 & slice=$$!; \
	$(MAKE) signoff-top-layout || status=1; \
	wait $$slice || status=1; \
	cat build/signoff_slice.log; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status
