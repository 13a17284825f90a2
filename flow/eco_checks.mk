# CHECKS OF THE ECO
# The project's own checks that sign-off runs on the released top, run on
# the top after the ECO with release 1.0's banks. Every result goes to
# ECO_CHECK_DIR, except the reset X run's, which go to $(BUILD)/reset_x/eco.
ECO_BUILD ?= $(BUILD)/eco/$(ECO)
ECO_SIGNOFF_NAME ?= tarifa_rf_$(ECO)
ECO_CHECK_DIR ?= $(ECO_BUILD)/checks
FINISH_INPUT_eco ?= 7_eco

ECO_BANK_NETLIST = $(BUILD)/rf_bank/6_final.v
ECO_CHECKS = check-floorplan-eco vt-share-eco reset-x-eco scan-shift-eco flat-timing-eco ir-spread-eco

.PHONY: $(ECO_CHECKS) checks-eco

# FLOORPLAN AND SLVT SHARE
# The ECO keeps the released floorplan, so the floorplan check reads the
# released 2_floorplan.def and takes the ECO's final layout for the placed
# one.
check-floorplan-eco:
	@$(call require_files,$(BUILD)/tarifa_rf/2_floorplan.def $(ECO_BUILD)/6_final.def)
	@mkdir -p $(ECO_CHECK_DIR)
	@status=0; CHECK_LEVEL=tarifa_rf CHECK_FLOORPLAN_DEF=$(BUILD)/tarifa_rf/2_floorplan.def \
	  CHECK_PLACED_DEF=$(ECO_BUILD)/6_final.def CHECK_LEFS="$(flow_lefs.tarifa_rf)" CHECK_TECH_TCL=$(TECH_TCL) \
	  $(FLOW_VIEWER) -python -exit flow/check_floorplan.py > $(ECO_CHECK_DIR)/check_floorplan.log 2>&1 || status=$$?; \
	  grep -E "^(FAIL|FLOORPLAN|utilization|die|scan chain|rows)|Error" $(ECO_CHECK_DIR)/check_floorplan.log \
	    || tail -n 20 $(ECO_CHECK_DIR)/check_floorplan.log; \
	  if [ $$status -ne 0 ] || ! grep -qx "FLOORPLAN CHECK PASS tarifa_rf" $(ECO_CHECK_DIR)/check_floorplan.log; then \
	    echo "$@: failed (exit $$status), see $(ECO_CHECK_DIR)/check_floorplan.log"; exit 1; fi

vt-share-eco:
	@$(call require_files,$(ECO_BUILD)/6_final.def)
	@mkdir -p $(ECO_CHECK_DIR)
	$(PYTHON) flow/check_vt_share.py $(ECO_BUILD)/6_final.def | tee $(ECO_CHECK_DIR)/vt_share.txt

# RESET X ON THE NETLIST
# The bench of reset-x-netlist, run on the final netlists of the ECO's top
# and the released bank rather than on the synthesized ones. The run's log
# goes to $(BUILD)/reset_x/eco, the folder that reset_x_run names after its
# first argument.
eco_reset_x_netlists = $(ECO_BUILD)/6_final.v $(ECO_BANK_NETLIST)

$(BUILD)/reset_x/eco/files.f: FORCE $(RESET_X_LIBERTY_MODELS)
	@$(call require_files,$(eco_reset_x_netlists))
	mkdir -p $(@D)
	$(PYTHON) verify/netlist_cells.py models --library $(RESET_X_LIBERTY_MODELS) --macro fakeram7_256x32 \
	  --out $(@D)/cells.v $(eco_reset_x_netlists)
	printf '%s\n' $(RESET_X_BENCH) $(eco_reset_x_netlists) $(@D)/cells.v $(RESET_X_LIBERTY_MODELS) $(RESET_X_SRAM) > $@

reset-x-eco: $(BUILD)/reset_x/eco/files.f $(RESET_X_SRAM)
	$(call reset_x_run,eco,$<,)

# SCAN SHIFT, FLAT TIMING AND IR SPREAD
# The rules of release 1.0, run again with the top's inputs and the
# results' folder set on the command line.
scan-shift-eco:
	@$(call require_files,$(ECO_BUILD)/6_final.v $(ECO_BANK_NETLIST))
	$(MAKE) scan-shift-tarifa_rf SCAN_BUILD=$(ECO_CHECK_DIR)/scan_shift \
	  SCAN_TOP_NETLIST=$(ECO_BUILD)/6_final.v SCAN_BANK_NETLIST=$(ECO_BANK_NETLIST)

flat-timing-eco:
	$(MAKE) flat-timing-tarifa_rf CHECK_DIR=$(ECO_CHECK_DIR) CHECK_TOP_BUILD=$(ECO_BUILD) \
	  CHECK_TOP_FINISH=$(FINISH_INPUT_eco)

ir-spread-eco:
	$(MAKE) ir-spread CHECK_DIR=$(ECO_CHECK_DIR) CHECK_TOP_BUILD=$(ECO_BUILD) \
	  IR_SPREAD_SIGNOFF=$(BUILD)/signoff/$(ECO_SIGNOFF_NAME)

# ALL CHECKS
# Every check runs even when one before it fails, as in sign-off.
checks-eco:
	@failed=0; for check in $(ECO_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) $$check || { echo "FAILED: $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "checks-eco: $$failed failed checks"; test $$failed -eq 0
