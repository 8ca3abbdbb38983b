# Kit-update ECO as a flow variant on each level's frozen database, included by Makefile.flow

KIT_ECO_INPUTS = flow/common/kit_eco.tcl flow/common/kit_rc.tcl flow/common/eco.tcl \
	flow/common/eco_route.tcl flow/common/eco_procs.tcl $(KIT_SET_RC) $(KIT_RCX_RULES)

# ORFS on a level's variant: $(call orfs_eco,LEVEL,TARGETS). The base results stay as they are,
# so the level's stage record is not consulted here. The top reads the slice as the slice's
# own ECO left it, its views (slice-kit-views) for timing and its GDS for the top's GDS.
eco_slice_korora_exc = SLICE_VIEWS=$(CURDIR)/$(SLICE_ECO_VIEWS) SLICE_GDS=$(CURDIR)/$(KIT_SLICE_ECO)
orfs_eco = $(MAKE) -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOW_VARIANT=$(ECO_VARIANT) \
	$(KIT_RC_SETTINGS) KIT_BANNED_CELLS="$(KIT_BANNED_CELLS)" $(eco_slice_$(1)) $(2)

# The ECO stage reads the base 6_final.odb as 5_frozen.odb, its constraints also as 5_route.sdc
# for the routing session, and writes the variant's 5_route.odb, from which the flow's own
# finish fills and writes the GDS:
# $(call kit_eco,LEVEL,BASE_RESULTS)
kit_eco = eco=$(dir $(2))$(ECO_VARIANT); mkdir -p $$eco && \
	cp $(2)/6_final.odb $$eco/5_frozen.odb && cp $(2)/6_final.sdc $$eco/5_frozen.sdc && \
	cp $$eco/5_frozen.sdc $$eco/5_route.sdc && \
	$(call orfs_eco,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/kit_eco.tcl RUN_LOG_NAME_STEM=5_kit_eco) && \
	$(call orfs_eco,$(1),do-finish) && \
	$(call orfs_eco,$(1),do-gds)

KIT_SLICE_ECO = build/korora_slice/results/asap7/korora_slice/$(ECO_VARIANT)/6_final.gds
KIT_TOP_ECO = build/korora_exc/results/asap7/korora_exc/$(ECO_VARIANT)/6_final.gds

$(KIT_SLICE_ECO): $(SLICE_RESULTS)/6_final.odb $(KIT_ECO_INPUTS)
	$(call kit_eco,korora_slice,$(SLICE_RESULTS))

# Views of the slice's ECO closure, one corner a session, from its final database and the SPEF
# that its finish extracted with the kit's rules
SLICE_ECO_VIEW_FILES = $(addprefix $(SLICE_ECO_VIEWS)/korora_slice,.lef _latency.txt _slow.lib _typical.lib _fast.lib)
$(SLICE_ECO_VIEW_FILES) &: $(KIT_SLICE_ECO) flow/common/views.tcl
	for corner in slow typical fast; do \
		$(call orfs_eco,korora_slice,run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl CORNERS=$$corner VIEW_STAGE=6_final \
			VIEW_DIR=$(CURDIR)/$(SLICE_ECO_VIEWS) RUN_LOG_NAME_STEM=views_$$corner $(KIT_LIB_SETTINGS)) || exit 1; \
		test -s $(SLICE_ECO_VIEWS)/korora_slice_$$corner.lib || exit 1; \
	done

$(KIT_TOP_ECO): $(TOP_RESULTS)/6_final.odb $(KIT_ECO_INPUTS) $(KIT_SLICE_ECO) $(SLICE_ECO_VIEW_FILES)
	$(call kit_eco,korora_exc,$(TOP_RESULTS))

# The frozen databases come from the levels' own flow; the kit's views from its own rule.
$(SLICE_RESULTS)/6_final.odb:
	$(MAKE) slice-final
$(TOP_RESULTS)/6_final.odb:
	$(MAKE) top-final
$(KIT_SET_RC) $(KIT_RCX_RULES):
	$(MAKE) kit

.PHONY: slice-kit-eco slice-kit-views top-kit-eco
slice-kit-eco: $(KIT_SLICE_ECO)
slice-kit-views: $(SLICE_ECO_VIEW_FILES)
top-kit-eco: $(KIT_TOP_ECO)
