# FUNCTIONAL ECO ON THE ROUTED TOP
# A change after release is made on the top's routed database of that
# release, which make rebuilds from the committed files. The change's folder
# (ECO=NAME for eco/NAME) holds its RTL patch and its settings, and its
# results go to a folder of their own, so that the released top and its
# figures stay as they are.
ECO_LEVEL ?= tarifa_rf
ECO_DIR = eco/$(ECO)
ECO_BUILD = $(BUILD)/eco/$(ECO)
ECO_START = $(BUILD)/$(ECO_LEVEL)
ECO_SIGNOFF = $(ECO_DIR)/tarifa_rf_$(ECO).toml

# CHANGED RTL
# The level's RTL is copied in its reading order and the patch applied to
# the copy. A patch that does not apply exactly stops the build.
ECO_RTL = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(TOP_RTL))

$(ECO_BUILD)/rtl.stamp: FORCE
	$(call content_stamp,$(TOP_RTL) $(ECO_DIR)/rtl.patch,rtl copy)

$(ECO_BUILD)/rtl/applied: $(ECO_BUILD)/rtl.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TOP_RTL) $(@D)/
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --batch --no-backup-if-mismatch -i $(CURDIR)/$(ECO_DIR)/rtl.patch
	touch $@

.PHONY: eco-rtl
eco-rtl: $(ECO_BUILD)/rtl/applied

$(eval $(call synth_change,$(ECO_BUILD),$(ECO_LEVEL),$(ECO_RTL),rf_bank,rf_crossbar_merge,$(ECO_BUILD)/rtl/applied))

# STAGES
# The cone of each changed register is read from the new netlist in a
# session of its own, because a session holds one design. The edit then
# runs on the start database, and the top's finishing script fills it and
# writes the results.
eco_env = DESIGN=$(ECO_LEVEL) RESULTS_DIR=$(ECO_BUILD) TECH_TCL=$(TECH_TCL) ECO_DIR=$(ECO_DIR) \
  SDC_FILE=constraints/$(ECO_LEVEL).func.sdc RCX_RULES=$(TECH_RCX_RULES)

# $(call eco_stage,SCRIPT,LOG,SETTINGS)
eco_stage = test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }; \
  $(eco_env) $(3) $(PNR_RUN) $(FLOW_SCRIPTS)/$(1).tcl > $(ECO_BUILD)/$(2).log 2>&1 \
  || { tail -n 40 $(ECO_BUILD)/$(2).log; exit 1; }; \
  ! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(ECO_BUILD)/$(2).log

# The bank's views are built first in a fresh build folder.
$(ECO_BUILD)/eco_cone.stamp: FORCE $(ECO_BUILD)/1_synth.stamp $(flow_lefs.$(ECO_LEVEL)) $(flow_libs.$(ECO_LEVEL))
	$(call content_stamp,$(ECO_BUILD)/1_synth.stamp $(FLOW_SCRIPTS)/eco_cone.tcl $(ECO_DIR)/eco.tcl $(flow_lefs.$(ECO_LEVEL)) $(flow_libs.$(ECO_LEVEL)),cone)

$(ECO_BUILD)/eco_cone.tcl: $(ECO_BUILD)/eco_cone.stamp $(ECO_BUILD)/1_synth.v
	@echo "cones of the changed registers of $(ECO)"
	$(call eco_stage,eco_cone,eco_cone,NETLIST=$(ECO_BUILD)/1_synth.v LEF_FILES="$(flow_lefs.$(ECO_LEVEL))" \
	  LIB_FILES="$(flow_libs.$(ECO_LEVEL))" ECO_CONE=$@)

$(ECO_BUILD)/7_eco.stamp: FORCE $(ECO_BUILD)/eco_cone.stamp $(ECO_START)/6_final.stamp
	$(call content_stamp,$(ECO_BUILD)/eco_cone.stamp $(ECO_START)/6_final.stamp $(FLOW_SCRIPTS)/eco.tcl \
	  $(FLOW_SCRIPTS)/post_place.tcl $(call route_inputs,$(ECO_LEVEL)),eco from $(ECO_START)/6_final hold=$(HOLD_REPAIR_OPTIONS))

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/7_eco.stamp $(ECO_BUILD)/eco_cone.tcl $(ECO_START)/6_final.odb
	@echo "ECO $(ECO) on $(ECO_START)/6_final"
	$(call eco_stage,eco,7_eco,ECO_START=$(ECO_START)/6_final.odb ECO_CONE=$(ECO_BUILD)/eco_cone.tcl \
	  LEF_FILES="$(route_lefs.$(ECO_LEVEL))" LIB_FILES_SS="$(route_libs.$(ECO_LEVEL).SS)" \
	  LIB_FILES_TT="$(route_libs.$(ECO_LEVEL).TT)" LIB_FILES_FF="$(route_libs.$(ECO_LEVEL).FF)")

$(ECO_BUILD)/6_final.stamp: FORCE $(ECO_BUILD)/7_eco.stamp
	$(call content_stamp,$(ECO_BUILD)/7_eco.stamp $(FLOW_SCRIPTS)/8_finish.tcl,finish from 7_eco)

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(ECO_BUILD)/6_final.stamp $(ECO_BUILD)/7_eco.odb
	@echo "fill and final checks of $(ECO)"
	$(call eco_stage,8_finish,6_final,FINISH_INPUT=7_eco LEF_FILES="$(flow_lefs.$(ECO_LEVEL))" \
	  LIB_FILES="$(flow_libs.$(ECO_LEVEL))")

$(ECO_BUILD)/6_final.gds.stamp: FORCE $(ECO_BUILD)/6_final.stamp
	$(call content_stamp,$(ECO_BUILD)/6_final.stamp flow/gds.py,$(GDS_LYT) $(GDS_LIBRARIES) $(gds_blocks.$(ECO_LEVEL)) $(GDS_BLACK_BOXES))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.gds.stamp $(ECO_BUILD)/6_final.def $(BUILD)/rf_bank/6_final.gds
	@echo "GDS of $(ECO)"
	$(GDS_PYTHON) flow/gds.py --def $(ECO_BUILD)/6_final.def --top $(ECO_LEVEL) --lyt $(GDS_LYT) \
	  $(foreach lef,$(flow_lefs.$(ECO_LEVEL)),--lef $(lef)) $(foreach gds,$(GDS_LIBRARIES),--gds $(gds)) \
	  $(foreach block,$(gds_blocks.$(ECO_LEVEL)),--block $(block)) $(foreach cell,$(GDS_BLACK_BOXES),--empty $(cell)) \
	  --out $@ > $(ECO_BUILD)/6_final.gds.log 2>&1 || { tail -n 40 $(ECO_BUILD)/6_final.gds.log; exit 1; }
	@tail -n 1 $(ECO_BUILD)/6_final.gds.log

# PARASITICS
# One session a corner, as for the released top.
$(ECO_BUILD)/6_final.views.stamp: FORCE $(ECO_BUILD)/6_final.stamp
	$(call content_stamp,$(ECO_BUILD)/6_final.stamp $(FLOW_SCRIPTS)/views.tcl constraints/$(ECO_LEVEL).func.sdc \
	  constraints/$(ECO_LEVEL).common.sdc $(SIGNOFF_SDC_DIR)/sdc.tcl $(RCX_RULES),views 1)

$(ECO_BUILD)/6_final.%.spef: $(ECO_BUILD)/6_final.views.stamp $(ECO_BUILD)/6_final.odb $(BUILD)/rf_bank/rf_bank.%.lib
	@echo "$* parasitics of $(ECO)"
	$(call eco_stage,views,views_$*,VIEWS_CORNER=$* VIEWS_SDC=constraints/$(ECO_LEVEL).func.sdc VIEWS_SPEF=$@ \
	  VIEWS_PROPAGATED=1 LEF_FILES="$(flow_lefs.$(ECO_LEVEL))" LIB_FILES="$(call view_libs,$(ECO_LEVEL),$*)" RCX_RULES=$(RCX_RULES))

.PRECIOUS: $(ECO_BUILD)/6_final.%.spef

# TARGETS
.PHONY: eco eco-synth
eco-synth: $(ECO_BUILD)/1_synth.v
eco: $(ECO_BUILD)/6_final.gds $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/6_final.$(corner).spef)

# PICTURES
# The change's region in the release's layout and in the ECO's, with only
# the wires of the nets that the change touched. Committed with this rule as
# their generator.
ECO_PICTURE_RESOLUTION ?= 0.05

$(ECO_BUILD)/picture.nets: $(ECO_BUILD)/7_eco.odb
	awk '$$1 == "rerouted" { print $$2 }' $(ECO_BUILD)/7_eco.changes.txt > $@
	test -s $@

# $(call eco_picture,DEF,PNG)
eco_picture = LEF_FILES="$(flow_lefs.$(ECO_LEVEL))" PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
  PICTURE_RESOLUTION=$(ECO_PICTURE_RESOLUTION) PICTURE_NETS=$(ECO_BUILD)/picture.nets \
  PICTURE_AREA="$$(awk '$$1 == "region" { print $$2, $$3, $$4, $$5 }' $(ECO_BUILD)/7_eco.changes.txt)" \
  QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -no_init -exit $(FLOW_SCRIPTS)/picture.tcl > $(ECO_BUILD)/$(notdir $(2)).log 2>&1 \
  || { tail -n 20 $(ECO_BUILD)/$(notdir $(2)).log; exit 1; }; test -s $(2)

doc/images/eco_$(ECO)_before.png: $(ECO_START)/6_final.def $(ECO_BUILD)/picture.nets $(FLOW_SCRIPTS)/picture.tcl
	grep -q "^region " $(ECO_BUILD)/7_eco.changes.txt
	$(call eco_picture,$(ECO_START)/6_final.def,$@)

doc/images/eco_$(ECO)_after.png: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/picture.nets $(FLOW_SCRIPTS)/picture.tcl
	grep -q "^region " $(ECO_BUILD)/7_eco.changes.txt
	$(call eco_picture,$(ECO_BUILD)/6_final.def,$@)

.PHONY: eco-pictures
eco-pictures: doc/images/eco_$(ECO)_before.png doc/images/eco_$(ECO)_after.png
