# FINISHING AND HAND-OFF
# Fill and final checks, the GDS of both levels, and the views that the top
# and the hand-off take from each level. Included by the root Makefile after
# flow/flow.mk and flow/route.mk.

# Each level is finished from its routed database. FINISH_INPUT_tarifa_rf=5_cts
# (or 4_place) takes an earlier database of one level through the same steps,
# which settles everything but the wiring; the other level is not touched.
FINISH_INPUT_rf_bank ?= 7_route
FINISH_INPUT_tarifa_rf ?= 7_route
finish_propagated = $(if $(filter 4_place,$(FINISH_INPUT_$(1))),0,1)

FLOW_HOME ?= /opt/orfs/flow
FINISH_PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LYT = $(FINISH_PLATFORM)/KLayout/asap7.lyt
GDS_LIBRARIES = $(foreach vt,L R SL,$(FINISH_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RCX_RULES = $(FINISH_PLATFORM)/rcx_patterns.rules

# The kit ships no layout of the SRAM. Its cell stays empty, and sign-off
# takes it as a black box by its LEF pins.
GDS_BLACK_BOXES = fakeram7_256x32
gds_blocks.rf_bank =
gds_blocks.tarifa_rf = rf_bank=$(BUILD)/rf_bank/6_final.gds

VIEW_CORNERS = ss tt ff
corner_libs.ss = $(TECH_LIB_SS)
corner_libs.tt = $(TECH_LIB_TT)
corner_libs.ff = $(TECH_LIB_FF)

# $(call view_libs,LEVEL,CORNER)
view_libs = $(corner_libs.$(2)) $(TECH_MACRO_LIBS) $(if $(filter tarifa_rf,$(1)),$(BUILD)/rf_bank/rf_bank.$(2).lib)

BANK_VIEW_SDC = $(BUILD)/rf_bank/views/rf_bank.func.sdc
HANDOFF = $(BUILD)/handoff

# $(call views_stage,LEVEL,LIB FILES,LOG,SETTINGS)
views_stage = test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }; \
  DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) TECH_TCL=$(TECH_TCL) LEF_FILES="$(flow_lefs.$(1))" LIB_FILES="$(2)" \
  VIEWS_PROPAGATED=$(call finish_propagated,$(1)) $(4) $(PNR_RUN) $(FLOW_SCRIPTS)/views.tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
  || { tail -n 40 $(BUILD)/$(1)/$(3).log; exit 1; }; \
  ! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(BUILD)/$(1)/$(3).log

# STAMPS, FILL AND GDS
# Written out for each level, so that each takes its own input stage.
define finish_level
$(BUILD)/$(1)/6_final.stamp: FORCE $(BUILD)/$(1)/$(FINISH_INPUT_$(1)).stamp
	$$(call content_stamp,$(BUILD)/$(1)/$(FINISH_INPUT_$(1)).stamp $(FLOW_SCRIPTS)/8_finish.tcl,finish from $(FINISH_INPUT_$(1)))

$(BUILD)/$(1)/6_final.gds.stamp: FORCE $(BUILD)/$(1)/6_final.stamp
	$$(call content_stamp,$(BUILD)/$(1)/6_final.stamp flow/gds.py,$$(GDS_LYT) $$(GDS_LIBRARIES) $$(gds_blocks.$(1)) $$(GDS_BLACK_BOXES))

$(BUILD)/$(1)/6_final.views.stamp: FORCE $(BUILD)/$(1)/6_final.stamp
	$$(call content_stamp,$(BUILD)/$(1)/6_final.stamp $(FLOW_SCRIPTS)/views.tcl constraints/$(1).func.sdc constraints/$(1).common.sdc $$(SIGNOFF_SDC_DIR)/sdc.tcl $$(RCX_RULES),views $$(call finish_propagated,$(1)))

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v &: $(BUILD)/$(1)/6_final.stamp $(BUILD)/$(1)/$(FINISH_INPUT_$(1)).odb
	@echo "fill and final checks of $(1) from $(FINISH_INPUT_$(1))"
	export FINISH_INPUT=$(FINISH_INPUT_$(1)); $$(call flow_stage,$(1),8_finish,6_final)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.gds.stamp $(BUILD)/$(1)/6_final.def
	@echo "GDS of $(1)"
	$$(GDS_PYTHON) flow/gds.py --def $(BUILD)/$(1)/6_final.def --top $(1) --lyt $$(GDS_LYT) \
	  $$(foreach lef,$$(flow_lefs.$(1)),--lef $$(lef)) $$(foreach gds,$$(GDS_LIBRARIES),--gds $$(gds)) \
	  $$(foreach block,$$(gds_blocks.$(1)),--block $$(block)) $$(foreach cell,$$(GDS_BLACK_BOXES),--empty $$(cell)) \
	  --out $$@ > $(BUILD)/$(1)/6_final.gds.log 2>&1 || { tail -n 40 $(BUILD)/$(1)/6_final.gds.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/6_final.gds.log
endef

$(foreach level,rf_bank tarifa_rf,$(eval $(call finish_level,$(level))))

$(BUILD)/tarifa_rf/6_final.gds: $(BUILD)/rf_bank/6_final.gds

# CORNER VIEWS
# One session a corner, because a session with several corners gives every
# timing view the slow corner's clock to output. The kit's extraction rules
# hold one RC model, so the three SPEF files carry the same parasitics.
$(BUILD)/rf_bank/rf_bank.%.lib $(BUILD)/rf_bank/6_final.%.spef: $(BUILD)/rf_bank/6_final.views.stamp $(BUILD)/rf_bank/6_final.odb $(BANK_VIEW_SDC)
	@echo "$* views of rf_bank"
	$(call views_stage,rf_bank,$(call view_libs,rf_bank,$*),views_$*,VIEWS_CORNER=$* VIEWS_SDC=$(BANK_VIEW_SDC) \
	  VIEWS_SPEF=$(BUILD)/rf_bank/6_final.$*.spef VIEWS_LIB=$(BUILD)/rf_bank/rf_bank.$*.lib RCX_RULES=$(RCX_RULES))

$(BUILD)/tarifa_rf/6_final.%.spef: $(BUILD)/tarifa_rf/6_final.views.stamp $(BUILD)/tarifa_rf/6_final.odb $(BUILD)/rf_bank/rf_bank.%.lib
	@echo "$* views of tarifa_rf"
	$(call views_stage,tarifa_rf,$(call view_libs,tarifa_rf,$*),views_$*,VIEWS_CORNER=$* VIEWS_SDC=constraints/tarifa_rf.func.sdc \
	  VIEWS_SPEF=$@ RCX_RULES=$(RCX_RULES))

# ABSTRACT AND CONSTRAINTS
# The hand-off SDC is written from the full constraints, driving cells
# included, in a session of its own.
$(BUILD)/rf_bank/6_final.lef $(BUILD)/rf_bank/6_final.sdc &: $(BUILD)/rf_bank/6_final.views.stamp $(BUILD)/rf_bank/6_final.odb
	@echo "abstract and constraints of rf_bank"
	$(call views_stage,rf_bank,$(call view_libs,rf_bank,ss),views_abstract,VIEWS_CORNER=ss VIEWS_SDC=constraints/rf_bank.func.sdc \
	  VIEWS_LEF=$(BUILD)/rf_bank/6_final.lef VIEWS_SDC_OUT=$(BUILD)/rf_bank/6_final.sdc)

$(BUILD)/tarifa_rf/6_final.sdc: $(BUILD)/tarifa_rf/6_final.views.stamp $(BUILD)/tarifa_rf/6_final.odb $(BUILD)/rf_bank/rf_bank.ss.lib
	@echo "constraints of tarifa_rf"
	$(call views_stage,tarifa_rf,$(call view_libs,tarifa_rf,ss),views_abstract,VIEWS_CORNER=ss VIEWS_SDC=constraints/tarifa_rf.func.sdc \
	  VIEWS_SDC_OUT=$@)

# HAND-OFF
handoff_files.rf_bank = gds lef sdc v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef)
handoff_files.tarifa_rf = gds sdc v $(foreach corner,$(VIEW_CORNERS),$(corner).spef)
handoff_source = $(BUILD)/$(1)/$(if $(filter %.lib,$(2)),$(1).$(2),6_final.$(2))

define handoff_level
$(HANDOFF)/$(1)/$(1).$(2): $(call handoff_source,$(1),$(2))
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,rf_bank tarifa_rf,$(foreach ext,$(handoff_files.$(level)),$(eval $(call handoff_level,$(level),$(ext)))))

.PRECIOUS: $(BUILD)/rf_bank/rf_bank.%.lib $(BUILD)/%.spef

# TARGETS
.PHONY: finish-rf_bank finish-tarifa_rf gds-rf_bank gds-tarifa_rf views-rf_bank views-tarifa_rf views
finish-rf_bank finish-tarifa_rf: finish-%: $(BUILD)/%/6_final.odb
gds-rf_bank gds-tarifa_rf: gds-%: $(BUILD)/%/6_final.gds
views-rf_bank: $(foreach ext,$(handoff_files.rf_bank),$(HANDOFF)/rf_bank/rf_bank.$(ext))
views-tarifa_rf: $(foreach ext,$(handoff_files.tarifa_rf),$(HANDOFF)/tarifa_rf/tarifa_rf.$(ext))
views: views-rf_bank views-tarifa_rf

# BUMPS
# The top's feed points for the sign-off IR analysis, from its power grid.
# The file is committed; this rule makes it again after a change of the grid.
signoff/tarifa_rf.bumps.toml: $(BUILD)/tarifa_rf/3_pdn.odb flow/bumps.py
	$(PYTHON) flow/bumps.py $(BUILD)/tarifa_rf/3_pdn.def $@
