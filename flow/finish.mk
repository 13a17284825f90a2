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
# The bank's Liberty and LEF are the ones that the top reads. The top's
# views and every SDC are written here, each in a session of its own with
# one corner loaded and from constraints without set_driving_cell, which a
# timing model would count into every arc. Each mode's SDC is written at SS,
# so its port reference is the register chosen there.
HANDOFF_MODES = func shift
HANDOFF_SDC = $(HANDOFF)/constraints
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_LEVELS = rf_bank tarifa_rf

# HAND-OFF UNITS
# A unit is one set of a level's results and the folder its views go to.
# Each level is a unit by its own name, read from $(BUILD)/LEVEL and handed
# off to $(HANDOFF)/LEVEL. A later release of a level is another unit, which
# sets unit_design.UNIT, unit_results.UNIT, unit_handoff.UNIT,
# unit_readback.UNIT and unit_logs.UNIT.
unit_design = $(or $(unit_design.$(1)),$(1))
unit_results = $(or $(unit_results.$(1)),$(BUILD)/$(1))
unit_handoff = $(or $(unit_handoff.$(1)),$(HANDOFF)/$(1))
unit_readback = $(or $(unit_readback.$(1)),$(READBACK))
unit_logs = $(or $(unit_logs.$(1)),$(HANDOFF_LOGS))

# $(call handoff_rules,MACRO,UNIT)
# MACRO is given the unit, its design, its view folder and its read-back folder.
handoff_rules = $(eval $(call $(1),$(2),$(call unit_design,$(2)),$(call unit_handoff,$(2)),$(call unit_readback,$(2))))

handoff_views = gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(mode).sdc)
handoff_copied.rf_bank = gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef)
handoff_copied.tarifa_rf = gds v $(foreach corner,$(VIEW_CORNERS),$(corner).spef)
handoff_view = $(call unit_handoff,$(1))/$(call unit_design,$(1)).$(2)
handoff_source = $(call unit_results,$(1))/$(if $(filter %.lib,$(2)),$(call unit_design,$(1)).$(2),6_final.$(2))
handoff_files = $(addprefix $(call unit_handoff,$(1))/$(call unit_design,$(1)).,$(handoff_views))

# $(call handoff_copy,UNIT,VIEW)
define handoff_copy
$(call handoff_view,$(1),$(2)): $(call handoff_source,$(1),$(2))
	mkdir -p $$(@D)
	cp $$< $$@
	test -s $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(handoff_copied.$(level)),$(eval $(call handoff_copy,$(level),$(view)))))

$(HANDOFF_SDC)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(HANDOFF_SDC)/$(level).$(mode).sdc: $(HANDOFF_SDC)/$(level).common.sdc)))

# $(call handoff_session,UNIT,CORNER,LOG,SETTINGS)
handoff_session = test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }; mkdir -p $(call unit_logs,$(1)); \
  DESIGN=$(call unit_design,$(1)) RESULTS_DIR=$(call unit_results,$(1)) TECH_TCL=$(TECH_TCL) \
  LEF_FILES="$(flow_lefs.$(call unit_design,$(1)))" LIB_FILES="$(call view_libs,$(call unit_design,$(1)),$(2))" \
  VIEWS_PROPAGATED=$(call finish_propagated,$(1)) VIEWS_CORNER=$(2) VIEWS_PARASITICS=$(call unit_results,$(1))/6_final.$(2).spef \
  VIEWS_REPORT=$(call unit_logs,$(1))/$(3).rpt $(4) $(PNR_RUN) $(FLOW_SCRIPTS)/views.tcl > $(call unit_logs,$(1))/$(3).log 2>&1 \
  || { tail -n 40 $(call unit_logs,$(1))/$(3).log; exit 1; }; \
  ! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(call unit_logs,$(1))/$(3).log

handoff_inputs = $(addprefix $(call unit_results,$(1))/6_final.,views.stamp odb $(2).spef) \
  $(call view_libs,$(call unit_design,$(1)),$(2))

define handoff_constraints
$(3)/$(2).%.sdc: $(call handoff_inputs,$(1),ss) $(HANDOFF_SDC)/$(2).%.sdc
	@echo "$$* constraints of $(1)"
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),ss,$(2).$$*.sdc,VIEWS_SDC=$(HANDOFF_SDC)/$(2).$$*.sdc VIEWS_SDC_OUT=$$@)
	test -s $$@
	! grep -n 'set_driving_cell' $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(call handoff_rules,handoff_constraints,$(level)))

# The top's timing views and abstract.
define handoff_top
$(3)/$(2).%.lib: $(call handoff_inputs,$(1),%) $(HANDOFF_SDC)/$(2).func.sdc
	@echo "$$* timing view of $(1)"
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),$$*,$(2).$$*.lib,VIEWS_SDC=$(HANDOFF_SDC)/$(2).func.sdc VIEWS_LIB=$$@)
	test -s $$@

$(3)/$(2).lef: $(call handoff_inputs,$(1),ss) $(HANDOFF_SDC)/$(2).func.sdc
	@echo "abstract of $(1)"
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),ss,$(2).lef,VIEWS_SDC=$(HANDOFF_SDC)/$(2).func.sdc VIEWS_LEF=$$@)
	test -s $$@
endef
$(call handoff_rules,handoff_top,tarifa_rf)

# READ-BACK
# Each view is read once by a tool that uses it. The top's netlist links
# each bank by the bank's hand-off Liberty. Clock to output must fall from
# SS to TT to FF, since a view written with several corners loaded gets the
# slow corner's at every corner.
READBACK = $(HANDOFF)/readback
READBACK_STA ?= sta
READBACK_PHYSICAL = $(TECH_TAP_CELLS) $(TECH_FILL_CELLS)
readback_libs = $(corner_libs.$(2)) $(TECH_MACRO_LIBS) $(if $(filter tarifa_rf,$(1)),$(HANDOFF)/rf_bank/rf_bank.$(2).lib)
readback_blocks.rf_bank =
readback_blocks.tarifa_rf = rf_bank

# $(call readback_verdict,LOG,TOOL EXIT)
readback_verdict = grep -E "^(read-back|READ-BACK)" $(1) || tail -n 20 $(1); \
  if [ $(2) -ne 0 ] || ! grep -qx "READ-BACK PASS" $(1); then echo "$@: read-back failed (exit $(2)), see $(1)"; exit 1; fi

# $(call require_views,FILES)
require_views = for file in $(1); do test -s $$file || { echo "$@: $$file is missing or empty"; exit 1; }; done

# $(call readback_level,UNIT,DESIGN,VIEW FOLDER,READ-BACK FOLDER)
define readback_level
$(4)/$(2).%.timing.rpt: $(3)/$(2).v $(foreach corner,$(VIEW_CORNERS),$(3)/$(2).$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(3)/$(2).$(mode).sdc) $(FLOW_SCRIPTS)/readback_timing.tcl \
    $(if $(filter tarifa_rf,$(2)),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/rf_bank/rf_bank.$(corner).lib))
	@$$(call require_views,$(call handoff_files,$(1)) $$(call readback_libs,$(2),$$(word 1,$$(subst ., ,$$*))))
	@mkdir -p $$(@D)
	@status=0; READBACK_LEVEL=$(2) READBACK_CORNER=$$(word 1,$$(subst ., ,$$*)) READBACK_MODE=$$(word 2,$$(subst ., ,$$*)) \
	  LIB_FILES="$$(call readback_libs,$(2),$$(word 1,$$(subst ., ,$$*)))" READBACK_PHYSICAL="$$(READBACK_PHYSICAL)" \
	  READBACK_NETLIST=$(3)/$(2).v READBACK_SPEF=$(3)/$(2).$$(word 1,$$(subst ., ,$$*)).spef \
	  READBACK_SDC=$(3)/$(2).$$(word 2,$$(subst ., ,$$*)).sdc READBACK_REPORT=$$@ \
	  $$(READBACK_STA) -no_splash -threads $$(THREADS) -exit $(FLOW_SCRIPTS)/readback_timing.tcl \
	  > $(4)/$(2).$$*.timing.log 2>&1 || status=$$$$?; \
	  $$(call readback_verdict,$(4)/$(2).$$*.timing.log,$$$$status)

$(4)/$(2).%.liberty.rpt: $(3)/$(2).%.lib $(3)/$(2).v $(3)/$(2).func.sdc \
    $(FLOW_SCRIPTS)/readback_liberty.tcl $(FLOW_SCRIPTS)/readback_ports.tcl
	@$$(call require_views,$(call handoff_files,$(1)))
	@mkdir -p $$(@D)
	@status=0; READBACK_LEVEL=$(2) READBACK_CORNER=$$* READBACK_LIB=$(3)/$(2).$$*.lib \
	  READBACK_NETLIST=$(3)/$(2).v READBACK_SDC=$(3)/$(2).func.sdc \
	  READBACK_WRAPPER=$(4)/$(2).$$*.wrapper.v READBACK_REPORT=$$@ \
	  $$(READBACK_STA) -no_splash -threads $$(THREADS) -exit $(FLOW_SCRIPTS)/readback_liberty.tcl \
	  > $(4)/$(2).$$*.liberty.log 2>&1 || status=$$$$?; \
	  $$(call readback_verdict,$(4)/$(2).$$*.liberty.log,$$$$status)

$(4)/$(2).corners.rpt: $(foreach corner,$(VIEW_CORNERS),$(4)/$(2).$(corner).liberty.rpt)
	@for corner in $(VIEW_CORNERS); do \
	  awk -v corner=$$$$corner '$$$$1 == "clock_to_output_max" { print corner, $$$$2; found = 1 } END { exit !found }' \
	    $(4)/$(2).$$$$corner.liberty.rpt || { echo "$$@: no clock to output in $(4)/$(2).$$$$corner.liberty.rpt"; exit 1; }; \
	done > $$@
	@cat $$@
	@awk 'NR > 1 && $$$$2 >= last { print FILENAME ": clock to output at " $$$$1 " is not below the corner before it"; bad = 1 } \
	  { last = $$$$2 } END { exit bad }' $$@

$(4)/$(2).lef.rpt: $(3)/$(2).lef $(3)/$(2).v $(FLOW_SCRIPTS)/readback_lef.tcl \
    $(FLOW_SCRIPTS)/readback_ports.tcl
	@$$(call require_views,$(call handoff_files,$(1)))
	@mkdir -p $$(@D)
	@test -n "$$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@status=0; READBACK_LEVEL=$(2) READBACK_TECH_LEF=$$(TECH_LEF) READBACK_LEF=$(3)/$(2).lef \
	  READBACK_NETLIST=$(3)/$(2).v READBACK_WRAPPER=$(4)/$(2).lef.wrapper.v READBACK_REPORT=$$@ \
	  $$(PNR_RUN) $(FLOW_SCRIPTS)/readback_lef.tcl > $(4)/$(2).lef.log 2>&1 || status=$$$$?; \
	  $$(call readback_verdict,$(4)/$(2).lef.log,$$$$status)

$(4)/$(2).gds.rpt: $(3)/$(2).gds $(3)/$(2).lef $(FLOW_SCRIPTS)/readback_gds.py \
    $(foreach block,$(readback_blocks.$(2)),$(HANDOFF)/$(block)/$(block).gds $(HANDOFF)/$(block)/$(block).lef)
	@$$(call require_views,$(call handoff_files,$(1)))
	@mkdir -p $$(@D)
	@status=0; $$(GDS_PYTHON) $(FLOW_SCRIPTS)/readback_gds.py --gds $(3)/$(2).gds --top $(2) \
	  --lef $(3)/$(2).lef --lyt $$(GDS_LYT) $$(foreach block,$$(readback_blocks.$(2)),--block $$(block)=$(HANDOFF)/$$(block)/$$(block).lef \
	    --block-gds $$(block)=$(HANDOFF)/$$(block)/$$(block).gds) \
	  $$(foreach cell,$$(GDS_BLACK_BOXES),--empty $$(cell)) --report $$@ > $(4)/$(2).gds.log 2>&1 || status=$$$$?; \
	  $$(call readback_verdict,$(4)/$(2).gds.log,$$$$status)
endef
$(foreach level,$(HANDOFF_LEVELS),$(call handoff_rules,readback_level,$(level)))

readback_reports = $(addprefix $(call unit_readback,$(1))/$(call unit_design,$(1)).,$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner).$(mode).timing.rpt)) \
  corners.rpt lef.rpt gds.rpt)

.PRECIOUS: $(BUILD)/rf_bank/rf_bank.%.lib $(BUILD)/%.spef

# TARGETS
.PHONY: finish-rf_bank finish-tarifa_rf gds-rf_bank gds-tarifa_rf views-rf_bank views-tarifa_rf views
finish-rf_bank finish-tarifa_rf: finish-%: $(BUILD)/%/6_final.odb
gds-rf_bank gds-tarifa_rf: gds-%: $(BUILD)/%/6_final.gds
views-rf_bank: $(call handoff_files,rf_bank) $(call readback_reports,rf_bank)
views-tarifa_rf: $(call handoff_files,tarifa_rf) $(call readback_reports,tarifa_rf)
views: views-rf_bank views-tarifa_rf

# BUMPS
# The top's feed points for the sign-off IR analysis, from its power grid.
# The file is committed; this rule makes it again after a change of the grid.
signoff/tarifa_rf.bumps.toml: $(BUILD)/tarifa_rf/3_pdn.odb flow/bumps.py
	$(PYTHON) flow/bumps.py $(BUILD)/tarifa_rf/3_pdn.def $@
