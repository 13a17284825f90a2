# LAYOUT STAGES
# Floorplan, power grid, spare cells and placement of both levels. The root Makefile
# includes this after the technology set-up and the tool variables.
# $(PNR_RUN) runs one stage script and exits non-zero on its first error.

FLOW_SCRIPTS := flow/scripts
FLOW_VIEWER ?= openroad

# Views of the placed bank that the top reads in its place.
BANK_LEF := $(BUILD)/rf_bank/rf_bank.lef
BANK_LIB_SS := $(BUILD)/rf_bank/rf_bank_ss.lib

flow_lefs.rf_bank = $(TECH_LEFS)
flow_libs.rf_bank = $(TECH_LIB_SS) $(TECH_MACRO_LIBS)
flow_lefs.tarifa_rf = $(TECH_LEFS) $(BANK_LEF)
flow_libs.tarifa_rf = $(TECH_LIB_SS) $(TECH_MACRO_LIBS) $(BANK_LIB_SS)

# Inputs that every stage of a level reads.
flow_shared = $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/scan.tcl flow/$(1).tcl \
  $(TECH_TCL) $(TECH_RC_TCL) $(TECH_TRACKS_TCL) $(flow_lefs.$(1)) $(flow_libs.$(1))

flow_env = DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) TECH_TCL=$(TECH_TCL) \
  NETLIST=$(BUILD)/$(1)/1_synth.v SDC_FILE=constraints/$(1).func.sdc \
  LEF_FILES="$(flow_lefs.$(1))" LIB_FILES="$(flow_libs.$(1))"

# $(call flow_stage,LEVEL,SCRIPT,LOG)
flow_stage = test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }; \
  $(flow_env) $(PNR_RUN) $(FLOW_SCRIPTS)/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
  || { tail -n 40 $(BUILD)/$(1)/$(3).log; exit 1; }

# STAMPS AND STAGES
# Each stage's stamp holds the stamp of the stage before it, so a change
# anywhere upstream reaches every later stage. The rules are written out for
# each level, because make takes a stamp that a pattern rule has just
# rechecked for changed, and would redo every stage.
define flow_level
$(BUILD)/$(1)/2_floorplan.stamp: FORCE $(BUILD)/$(1)/1_synth.stamp
	$$(call content_stamp,$(BUILD)/$(1)/1_synth.stamp $(FLOW_SCRIPTS)/2_floorplan.tcl $$(call flow_shared,$(1)),$$(PNR_RUN) $$(PNR_VERSION))

$(BUILD)/$(1)/3_pdn.stamp: FORCE $(BUILD)/$(1)/2_floorplan.stamp
	$$(call content_stamp,$(BUILD)/$(1)/2_floorplan.stamp $(FLOW_SCRIPTS)/3_pdn.tcl,pdn)

$(BUILD)/$(1)/3_spares.stamp: FORCE $(BUILD)/$(1)/3_pdn.stamp
	$$(call content_stamp,$(BUILD)/$(1)/3_pdn.stamp $(FLOW_SCRIPTS)/3_spares.tcl,spares)

$(BUILD)/$(1)/4_place.stamp: FORCE $(BUILD)/$(1)/3_spares.stamp
	$$(call content_stamp,$(BUILD)/$(1)/3_spares.stamp $(FLOW_SCRIPTS)/4_place.tcl constraints/$(1).func.sdc constraints/$(1).common.sdc $(SIGNOFF_SDC_DIR)/sdc.tcl,place)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp $(BUILD)/$(1)/1_synth.v
	@echo "floorplan of $(1)"
	$$(call flow_stage,$(1),2_floorplan,2_floorplan)

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.stamp $(BUILD)/$(1)/2_floorplan.odb
	@echo "power grid of $(1)"
	$$(call flow_stage,$(1),3_pdn,3_pdn)

$(BUILD)/$(1)/3_spares.odb: $(BUILD)/$(1)/3_spares.stamp $(BUILD)/$(1)/3_pdn.odb
	@echo "spare cells of $(1)"
	$$(call flow_stage,$(1),3_spares,3_spares)

# A constraint that matches nothing is only a warning to the timer, so the
# log is searched for it.
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp $(BUILD)/$(1)/3_spares.odb
	@echo "placement of $(1)"
	$$(call flow_stage,$(1),4_place,4_place)
	@! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(BUILD)/$(1)/4_place.log
endef

$(foreach level,rf_bank tarifa_rf,$(eval $(call flow_level,$(level))))

$(BUILD)/tarifa_rf/2_floorplan.stamp: $(BANK_LEF) $(BANK_LIB_SS)

# PICTURES
$(BUILD)/%/place.png: $(BUILD)/%/4_place.odb $(FLOW_SCRIPTS)/picture.tcl
	LEF_FILES="$(flow_lefs.$*)" PICTURE_DEF=$(BUILD)/$*/4_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -no_init -exit $(FLOW_SCRIPTS)/picture.tcl > $(BUILD)/$*/place.png.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/place.png.log; exit 1; }
	test -s $@

# BANK VIEWS
# The timing view is written from the bank's constraints without the driving
# cells, which would otherwise be counted into every arc.
$(BUILD)/rf_bank/views/rf_bank.func.sdc: constraints/rf_bank.func.sdc constraints/rf_bank.common.sdc
	mkdir -p $(@D)
	cp constraints/rf_bank.func.sdc $@
	grep -v '^set_driving_cell' constraints/rf_bank.common.sdc > $(@D)/rf_bank.common.sdc

$(BANK_LEF) $(BANK_LIB_SS): export ABSTRACT_STAGE := 4_place
$(BANK_LEF) $(BANK_LIB_SS): export ABSTRACT_CORNER := ss
$(BANK_LEF) $(BANK_LIB_SS): export ABSTRACT_SDC := $(BUILD)/rf_bank/views/rf_bank.func.sdc
$(BANK_LEF) $(BANK_LIB_SS) &: $(BUILD)/rf_bank/4_place.odb $(FLOW_SCRIPTS)/abstract.tcl $(BUILD)/rf_bank/views/rf_bank.func.sdc
	@echo "views of the placed bank"
	$(call flow_stage,rf_bank,abstract,abstract_ss)

# The typical and fast views of the placed bank, one session each, for the
# top's early constraint check in CI. Only the slow one feeds the top's flow.
define placed_bank_view
$(BUILD)/rf_bank/rf_bank_$(1).lib: $(BUILD)/rf_bank/4_place.odb $(FLOW_SCRIPTS)/abstract.tcl $(BUILD)/rf_bank/views/rf_bank.func.sdc
	@echo "$(1) view of the placed bank"
	$$(call flow_env,rf_bank) LIB_FILES="$(2) $$(TECH_MACRO_LIBS)" ABSTRACT_STAGE=4_place ABSTRACT_CORNER=$(1) \
	  ABSTRACT_SDC=$(BUILD)/rf_bank/views/rf_bank.func.sdc ABSTRACT_LEF=0 \
	  $$(PNR_RUN) $(FLOW_SCRIPTS)/abstract.tcl > $(BUILD)/rf_bank/abstract_$(1).log 2>&1 \
	  || { tail -n 40 $(BUILD)/rf_bank/abstract_$(1).log; exit 1; }
endef
$(eval $(call placed_bank_view,tt,$$(TECH_LIB_TT)))
$(eval $(call placed_bank_view,ff,$$(TECH_LIB_FF)))

.PHONY: placed-bank-views
placed-bank-views: $(BANK_LIB_SS) $(BUILD)/rf_bank/rf_bank_tt.lib $(BUILD)/rf_bank/rf_bank_ff.lib

.PRECIOUS: $(BUILD)/%/2_floorplan.stamp $(BUILD)/%/3_pdn.stamp $(BUILD)/%/3_spares.stamp $(BUILD)/%/4_place.stamp
.PRECIOUS: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_pdn.odb $(BUILD)/%/3_spares.odb $(BUILD)/%/4_place.odb $(BUILD)/%/place.png

# TARGETS
.PHONY: floorplan-rf_bank floorplan-tarifa_rf place-rf_bank place-tarifa_rf place
floorplan-rf_bank floorplan-tarifa_rf: floorplan-%: $(BUILD)/%/3_pdn.odb
place-rf_bank place-tarifa_rf: place-%: $(BUILD)/%/4_place.odb $(BUILD)/%/place.png
place: place-rf_bank place-tarifa_rf

# FLOORPLAN CHECK
# Holds the placed level and the flow's settings to the floorplan and scan
# targets of the specification.
check-floorplan-%: $(BUILD)/%/4_place.odb FORCE
	CHECK_LEVEL=$* CHECK_FLOORPLAN_DEF=$(BUILD)/$*/2_floorplan.def CHECK_PLACED_DEF=$(BUILD)/$*/4_place.def \
	  CHECK_LEFS="$(flow_lefs.$*)" CHECK_TECH_TCL=$(TECH_TCL) \
	  $(FLOW_VIEWER) -python -exit flow/check_floorplan.py > $(BUILD)/$*/check_floorplan.log 2>&1 \
	  || { grep -E "FAIL|Error|error" $(BUILD)/$*/check_floorplan.log; exit 1; }
	grep -E "^(FAIL|FLOORPLAN|utilization|die|scan chain|rows)" $(BUILD)/$*/check_floorplan.log

# SPARE CHECK
# Every spare group complete, fixed, tied low, clocked ahead of any clock
# gate and off the chain, and every functional register within the level's
# reach of a group. The placed level by default, SPARE_STAGE=6_final after
# routing.
SPARE_STAGE ?= 4_place
SPARE_REACH.rf_bank = 30
SPARE_REACH.tarifa_rf = 60
SPARE_GROUP_CELLS = 14
SPARE_GROUP_FLOPS = 2
spare_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_TECH_TCL=$(TECH_TCL) \
  CHECK_REACH_UM=$(4) CHECK_GROUP_CELLS=$(SPARE_GROUP_CELLS) CHECK_GROUP_FLOPS=$(SPARE_GROUP_FLOPS) \
  $(FLOW_VIEWER) -python -exit flow/spare_check.py

.PHONY: check-spares check-spares-rf_bank check-spares-tarifa_rf spare-check-cases
check-spares: check-spares-rf_bank check-spares-tarifa_rf

check-spares-rf_bank check-spares-tarifa_rf: check-spares-%: $(BUILD)/%/$(SPARE_STAGE).odb FORCE
	$(call spare_check,$*,$(BUILD)/$*/$(SPARE_STAGE).def,$(flow_lefs.$*),$(SPARE_REACH.$*)) \
	  > $(BUILD)/$*/check_spares.$(SPARE_STAGE).log 2>&1 || { grep -E "FAIL|Error" $(BUILD)/$*/check_spares.$(SPARE_STAGE).log; exit 1; }
	grep -E "^(spares|reach|SPARE)" $(BUILD)/$*/check_spares.$(SPARE_STAGE).log

# The routed levels' spare cells, one row each, for the integration notes.
# Committed with this rule as their generator.
doc/spares/%.csv: $(BUILD)/%/6_final.def flow/spare_check.py
	mkdir -p $(@D)
	CHECK_LIST=$@ $(call spare_check,$*,$(BUILD)/$*/6_final.def,$(flow_lefs.$*),$(SPARE_REACH.$*)) \
	  > $(BUILD)/$*/spare_list.log 2>&1 || { grep -E "FAIL|Error" $(BUILD)/$*/spare_list.log; exit 1; }

.PHONY: spare-lists
spare-lists: doc/spares/rf_bank.csv doc/spares/tarifa_rf.csv

# good.def must pass, and each other layout in tests/cases/spares must fail
# with its own message.
spare_cases = far_register:registers.lie.more untied_input:is.not.on.a.spare.tie placed_spare:is.not.fixed \
  gated_clock:comes.from.gate missing_flop:has.13.cells

spare-check-cases:
	@mkdir -p $(BUILD)/spare_cases
	@$(call spare_check,case,tests/cases/spares/good.def,$(TECH_LEFS),30) > $(BUILD)/spare_cases/good.log 2>&1 \
	  || { cat $(BUILD)/spare_cases/good.log; echo "$@: good.def was refused"; exit 1; }
	@grep -x "SPARE CHECK PASS case" $(BUILD)/spare_cases/good.log
	@for item in $(spare_cases); do \
	  name=$${item%%:*}; says=$$(echo $${item#*:} | tr . ' '); \
	  if $(call spare_check,case,tests/cases/spares/$$name.def,$(TECH_LEFS),30) > $(BUILD)/spare_cases/$$name.log 2>&1; then \
	    echo "$@: $$name.def was accepted"; exit 1; fi; \
	  grep -q "SPARE CHECK FAIL case" $(BUILD)/spare_cases/$$name.log && grep -q "$$says" $(BUILD)/spare_cases/$$name.log \
	    || { cat $(BUILD)/spare_cases/$$name.log; echo "$@: $$name.def failed without '$$says'"; exit 1; }; \
	  echo "$$name.def refused: $$(grep -m1 '^FAIL' $(BUILD)/spare_cases/$$name.log)"; \
	done

# DOCUMENT PICTURES
# Small pictures of the placed levels for the README, committed with this rule
# as their generator.
doc/images/%_place.png: $(BUILD)/%/4_place.odb $(FLOW_SCRIPTS)/picture.tcl
	mkdir -p $(@D)
	LEF_FILES="$(flow_lefs.$*)" PICTURE_DEF=$(BUILD)/$*/4_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION.$*) \
	  QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -no_init -exit $(FLOW_SCRIPTS)/picture.tcl > $(BUILD)/$*/doc_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/doc_picture.log; exit 1; }

PICTURE_RESOLUTION.tarifa_rf = 0.55
PICTURE_RESOLUTION.rf_bank = 0.2

# The routed levels, with their signal layers shown.
doc/images/%_route.png: $(BUILD)/%/6_final.def $(FLOW_SCRIPTS)/picture.tcl
	mkdir -p $(@D)
	LEF_FILES="$(flow_lefs.$*)" PICTURE_DEF=$(BUILD)/$*/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION.$*) \
	  PICTURE_LAYERS=routed QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -no_init -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(BUILD)/$*/doc_route_picture.log 2>&1 || { tail -n 20 $(BUILD)/$*/doc_route_picture.log; exit 1; }

# Routing demand of the top at global route, from the router's guides.
doc/images/tarifa_rf_congestion.png: $(BUILD)/tarifa_rf/6_groute.def $(BUILD)/tarifa_rf/6_groute.guide \
    flow/congestion_picture.py flow/measure_channels.py
	mkdir -p $(@D)
	$(PYTHON) flow/congestion_picture.py --def $(BUILD)/tarifa_rf/6_groute.def --lef $(BANK_LEF) \
	  --guides $(BUILD)/tarifa_rf/6_groute.guide --tracks $(TECH_TRACKS_TCL) --out $@

# The pair channel of slots 0 and 1 in the routed bank, with the wires of
# the SRAM gates' nets alone: the gates and their buffers at the SRAMs'
# clock pins, beside the slots' input registers.
SRAM_GATE_AREA ?= 8 37 26 48

$(BUILD)/rf_bank/sram_gate.nets: $(BUILD)/rf_bank/6_final.def
	awk '/^NETS /,/^END NETS/' $< | grep -E '^ *- .*(u_sram_gate|clkbuf_gate)' | awk '{ print $$2 }' > $@
	test -s $@

doc/images/rf_bank_sram_gates.png: $(BUILD)/rf_bank/6_final.def $(BUILD)/rf_bank/sram_gate.nets $(FLOW_SCRIPTS)/picture.tcl
	mkdir -p $(@D)
	LEF_FILES="$(flow_lefs.rf_bank)" PICTURE_DEF=$(BUILD)/rf_bank/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.025 \
	  PICTURE_AREA="$(SRAM_GATE_AREA)" PICTURE_NETS=$(BUILD)/rf_bank/sram_gate.nets QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -no_init -exit $(FLOW_SCRIPTS)/picture.tcl > $(BUILD)/rf_bank/doc_gate_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/rf_bank/doc_gate_picture.log; exit 1; }

# A spare group in the bank's west pair channel and one beside the top's
# first merge, routed, with the wires of the groups' tie nets alone.
SPARE_PICTURE_AREA.rf_bank ?= 12.5 20.5 20.5 25.5
SPARE_PICTURE_AREA.tarifa_rf ?= 96.5 31 105.5 37.5

$(BUILD)/%/spare.nets: $(BUILD)/%/6_final.def
	awk '/^NETS /,/^END NETS/' $< | grep -E '^ *- spare_' | awk '{ print $$2 }' > $@
	test -s $@

doc/images/%_spares.png: $(BUILD)/%/6_final.def $(BUILD)/%/spare.nets $(FLOW_SCRIPTS)/picture.tcl
	mkdir -p $(@D)
	LEF_FILES="$(flow_lefs.$*)" PICTURE_DEF=$(BUILD)/$*/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.02 \
	  PICTURE_AREA="$(SPARE_PICTURE_AREA.$*)" PICTURE_NETS=$(BUILD)/$*/spare.nets QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -no_init -exit $(FLOW_SCRIPTS)/picture.tcl > $(BUILD)/$*/doc_spare_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/doc_spare_picture.log; exit 1; }

.PHONY: pictures
pictures: doc/images/tarifa_rf_place.png doc/images/rf_bank_place.png doc/images/tarifa_rf_route.png \
  doc/images/rf_bank_route.png doc/images/tarifa_rf_congestion.png doc/images/rf_bank_sram_gates.png \
  doc/images/rf_bank_spares.png doc/images/tarifa_rf_spares.png

# The wires of the top's hold buffers in the east column beside u_bank3,
# where the receive registers of its merge stand, from the finished top of
# a build folder (HOLD_PICTURE_BUILD, by default this one). Release 1.2's
# picture came from a build of commit 4411c02.
HOLD_PICTURE_BUILD ?= $(BUILD)
HOLD_PICTURE_AREA ?= 378 10 392 62

$(BUILD)/tarifa_rf/hold_nets.txt: FORCE
	awk '/^NETS/,/^END NETS/' $(HOLD_PICTURE_BUILD)/tarifa_rf/6_final.def \
	  | awk '/^ *- /{ net = $$2 } /\( hold[0-9]+ [AY] \)/{ print net }' | sort -u > $@
	test -s $@

doc/images/tarifa_rf_hold_nets_%.png: $(BUILD)/tarifa_rf/hold_nets.txt $(FLOW_SCRIPTS)/picture.tcl
	mkdir -p $(@D)
	LEF_FILES="$(TECH_LEFS) $(HOLD_PICTURE_BUILD)/rf_bank/6_final.lef" PICTURE_DEF=$(HOLD_PICTURE_BUILD)/tarifa_rf/6_final.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.03 PICTURE_AREA="$(HOLD_PICTURE_AREA)" PICTURE_NETS=$< QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -no_init -exit $(FLOW_SCRIPTS)/picture.tcl > $(BUILD)/tarifa_rf/doc_hold_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/tarifa_rf/doc_hold_picture.log; exit 1; }
