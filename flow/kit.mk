# Kit update: derived views, settings for the ECO variant and the banned-cell check, included by the Makefile

KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_DIR = build/kit

# The kit update bans XOR2 and XNOR2 of every Vt and drive, and SLVT below x1 drive. An
# instance is counted under the first pattern that its cell matches.
export KIT_BANNED_CELLS = XOR2*_ASAP7_75t_* XNOR2*_ASAP7_75t_* *xp*_ASAP7_75t_SL
KIT_CAP_SCALE = 1.1
KIT_CAP_LAYERS = M1 M2 M3 M4 M5 M6 M7

# derived views, as absolute paths for ORFS
export KIT_SET_RC = $(CURDIR)/$(KIT_DIR)/setRC.tcl
export KIT_RCX_RULES = $(CURDIR)/$(KIT_DIR)/rcx_patterns.rules
# Liberty files as the platform's corner lists name them, derived in every Vt
KIT_VT = L R SL
KIT_LIB_NAMES = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
kit_libs = $(foreach vt,$(2),$(foreach name,$(KIT_LIB_NAMES),$(CURDIR)/$(KIT_DIR)/lib/asap7sc7p5t_$(subst %,$(vt)VT_$(1)_nldm,$(name))))
KIT_FLOW_VT = L R
export KIT_SLOW_LIB_FILES = $(call kit_libs,SS,$(KIT_FLOW_VT))
export KIT_TYPICAL_LIB_FILES = $(call kit_libs,TT,$(KIT_FLOW_VT))
export KIT_FAST_LIB_FILES = $(call kit_libs,FF,$(KIT_FLOW_VT))

# Settings of the sessions on an ECO closure. The Liberty goes in as the platform's corner lists,
# on which both levels' config.mk build theirs, so the macros' and the slice's views stay in.
KIT_RC_SETTINGS = RCX_RULES=$(KIT_RCX_RULES) LAYER_PARASITICS_FILE=$(CURDIR)/flow/common/kit_rc.tcl \
	KIT_SET_RC=$(KIT_SET_RC)
KIT_LIB_SETTINGS = WC_NLDM_LIB_FILES="$(KIT_SLOW_LIB_FILES)" TC_NLDM_LIB_FILES="$(KIT_TYPICAL_LIB_FILES)" \
	BC_NLDM_LIB_FILES="$(KIT_FAST_LIB_FILES)"

# ECO variant of each level
ECO_VARIANT = eco
ECO_DONT_USE = $(FLOW_DONT_USE) $(KIT_BANNED_CELLS)
SLICE_ECO_RESULTS = build/korora_slice/results/asap7/korora_slice/$(ECO_VARIANT)
TOP_ECO_RESULTS = build/korora_exc/results/asap7/korora_exc/$(ECO_VARIANT)
SLICE_ECO_VIEWS = build/korora_slice/views_$(ECO_VARIANT)

.PHONY: kit kit-frozen banned-cells banned-cells-fails ci-banned-gds ci-banned-gds-fails

$(KIT_DIR)/banned_cells.txt: flow/kit/kit_update.tcl flow/kit.mk
	mkdir -p $(KIT_DIR)
	KIT_PLATFORM=$(KIT_PLATFORM) KIT_DIR=$(KIT_DIR) KIT_VT="$(KIT_VT)" KIT_LIB_NAMES="$(KIT_LIB_NAMES)" \
		KIT_CAP_SCALE=$(KIT_CAP_SCALE) KIT_CAP_LAYERS="$(KIT_CAP_LAYERS)" tclsh flow/kit/kit_update.tcl

kit: $(KIT_DIR)/banned_cells.txt

# The [frozen] except lists of the ECO sign-off: every banned instance of the frozen databases
KIT_SLICE_FROZEN ?= $(SLICE_RESULTS)/6_final.odb
KIT_TOP_FROZEN ?= $(TOP_RESULTS)/6_final.odb
kit-frozen:
	mkdir -p $(KIT_DIR)
	DB=$(KIT_SLICE_FROZEN) BANNED_CELLS="$(KIT_BANNED_CELLS)" OUT=$(KIT_DIR)/korora_slice_frozen.toml \
		$(OPENROAD) -no_init -exit flow/kit/frozen_except.tcl
	DB=$(KIT_TOP_FROZEN) BANNED_CELLS="$(KIT_BANNED_CELLS)" OUT=$(KIT_DIR)/korora_exc_frozen.toml \
		$(OPENROAD) -no_init -exit flow/kit/frozen_except.tcl

# No banned instance may remain after the ECO, at either level, nor in the top's merged GDS,
# which the hand-off takes and which holds the slice that the top's ECO merged
BANNED_SLICE_DB ?= $(SLICE_ECO_RESULTS)/6_final.odb
BANNED_TOP_DB ?= $(TOP_ECO_RESULTS)/6_final.odb
BANNED_TOP_GDS ?= $(TOP_ECO_RESULTS)/6_final.gds
banned_gds = $(PYTHON) scripts/banned_cells_gds.py $(1) --top korora_exc --banned "$(KIT_BANNED_CELLS)"
banned-cells:
	status=0; \
	DB=$(BANNED_SLICE_DB) BANNED_CELLS="$(KIT_BANNED_CELLS)" $(OPENROAD) -no_init -exit scripts/banned_cells.tcl || status=1; \
	DB=$(BANNED_TOP_DB) SLICE_DB=$(BANNED_SLICE_DB) BANNED_CELLS="$(KIT_BANNED_CELLS)" \
		$(OPENROAD) -no_init -exit scripts/banned_cells.tcl || status=1; \
	$(call banned_gds,$(BANNED_TOP_GDS)) || status=1; \
	exit $$status

# The frozen databases hold XOR2 and XNOR2 cells and must fail at both levels, as must the
# frozen top's GDS, a missing database and a file that is not one.
KIT_CHECKS = $(KIT_DIR)/checks
KIT_TOP_FROZEN_GDS ?= $(TOP_RESULTS)/6_final.gds
banned_run = DB=$(1) SLICE_DB=$(2) BANNED_CELLS="$(KIT_BANNED_CELLS)" $(OPENROAD) -no_init -exit scripts/banned_cells.tcl \
	> $(KIT_CHECKS)/$(3).log 2>&1; status=$$?; cat $(KIT_CHECKS)/$(3).log; test $$status -ne 0
banned-cells-fails:
	mkdir -p $(KIT_CHECKS)
	$(call banned_run,$(KIT_SLICE_FROZEN),,frozen_slice) && \
		grep -q "^korora_slice, XOR2.* FAIL$$" $(KIT_CHECKS)/frozen_slice.log && \
		grep -q "^korora_slice, XNOR2.* FAIL$$" $(KIT_CHECKS)/frozen_slice.log
	$(call banned_run,$(KIT_TOP_FROZEN),$(KIT_SLICE_FROZEN),frozen_top) && \
		grep -q "^korora_exc, XNOR2.* FAIL$$" $(KIT_CHECKS)/frozen_top.log && \
		grep -q "^whole design (8 x korora_slice), XOR2.* FAIL$$" $(KIT_CHECKS)/frozen_top.log
	$(call banned_gds_run,$(KIT_TOP_FROZEN_GDS),frozen_top_gds) && \
		grep -q "^korora_exc GDS, XOR2.* FAIL$$" $(KIT_CHECKS)/frozen_top_gds.log && \
		grep -q "^korora_exc GDS, XNOR2.* FAIL$$" $(KIT_CHECKS)/frozen_top_gds.log
	$(call banned_run,$(KIT_CHECKS)/none.odb,,missing) && \
		grep -q "^BANNED CELLS FAIL: database .* missing or unreadable" $(KIT_CHECKS)/missing.log
	$(call banned_run,flow/kit.mk,,unreadable) && \
		grep -q "^BANNED CELLS FAIL: database .* missing or unreadable" $(KIT_CHECKS)/unreadable.log

# The GDS count on small tops of eight slices (tests/kit/slice_gds.py), four placed one by one
# and four as an array. It must pass where the slice holds no banned cell, and fail where it
# holds three XOR2 cells, with all 24 counted, and on a missing GDS and a file that is not one.
banned_gds_run = $(call banned_gds,$(1)) > $(KIT_CHECKS)/$(2).log 2>&1; status=$$?; \
	cat $(KIT_CHECKS)/$(2).log; test $$status -ne 0
ci-banned-gds:
	mkdir -p $(KIT_CHECKS)
	$(PYTHON) tests/kit/slice_gds.py $(KIT_CHECKS)/clean.gds
	$(call banned_gds,$(KIT_CHECKS)/clean.gds)

ci-banned-gds-fails:
	mkdir -p $(KIT_CHECKS)
	$(PYTHON) tests/kit/slice_gds.py --xor 3 $(KIT_CHECKS)/banned.gds
	$(call banned_gds_run,$(KIT_CHECKS)/banned.gds,banned_gds) && \
		grep -q "^    korora_slice placed 8 times$$" $(KIT_CHECKS)/banned_gds.log && \
		grep -q "^korora_exc GDS, XOR2\*_ASAP7_75t_\* *24   FAIL$$" $(KIT_CHECKS)/banned_gds.log
	rm -f $(KIT_CHECKS)/none.gds
	$(call banned_gds_run,$(KIT_CHECKS)/none.gds,none_gds) && \
		grep -q "^BANNED CELLS FAIL: GDS .* missing" $(KIT_CHECKS)/none_gds.log
	$(call banned_gds_run,flow/kit.mk,unreadable_gds) && \
		grep -q "^BANNED CELLS FAIL: GDS .* unreadable" $(KIT_CHECKS)/unreadable_gds.log
