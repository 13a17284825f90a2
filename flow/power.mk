# IR SPREAD
# Holds the top's sign-off IR analysis to the banks' drawn power: each bank
# pin's share of the drawn power against the equal share that the analysis
# gives it, and the current that joins each 4 x 4 region of a bank against
# the power drawn there. Reads the last whole sign-off runs of both levels,
# the top's from IR_SPREAD_SIGNOFF with its layout in CHECK_TOP_BUILD.
IR_SPREAD_SIGNOFF ?= $(BUILD)/signoff/tarifa_rf
IR_SPREAD_INPUTS = $(IR_SPREAD_SIGNOFF)/ir/VDD.current.csv $(IR_SPREAD_SIGNOFF)/ir/VSS.current.csv \
  $(CHECK_TOP_BUILD)/6_final.def $(BUILD)/rf_bank/6_final.def $(BUILD)/signoff/rf_bank/power/instances.tsv \
  $(BANK_LEF) signoff/rf_bank.toml

.PHONY: ir-spread
ir-spread:
	@$(call require_files,$(IR_SPREAD_INPUTS))
	@$(call require_newer,$(IR_SPREAD_SIGNOFF)/ir/VDD.current.csv,$(CHECK_TOP_BUILD)/6_final.def)
	@$(call require_newer,$(BUILD)/signoff/rf_bank/power/instances.tsv,$(BUILD)/rf_bank/6_final.def)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) flow/ir_spread.py --ir $(IR_SPREAD_SIGNOFF)/ir --top-def $(CHECK_TOP_BUILD)/6_final.def \
	  --bank-def $(BUILD)/rf_bank/6_final.def --bank-power $(BUILD)/signoff/rf_bank/power/instances.tsv \
	  --bank-lef $(BANK_LEF) --bank-config signoff/rf_bank.toml $(foreach lef,$(filter %fakeram7_256x32.lef,$(TECH_LEFS)),--lef $(lef)) \
	  | tee $(CHECK_DIR)/ir_spread.txt
