SHIFT_TB_BUILD   ?= $(BUILD)/rf_bank_shift_tb
SHIFT_TB_RTL_DIR ?= rtl
SHIFT_TB_NETLIST ?= $(BUILD)/rf_bank/6_final.v
SHIFT_TB_TIMEOUT ?= 20
SHIFT_TB_ARGS    ?=

SHIFT_TB_TOP       := rf_bank_shift_tb
SHIFT_TB_BENCH     := tb/rf_bank_shift_tb.sv
SHIFT_TB_CONFIG    := signoff/rf_bank.toml
SHIFT_TB_RTL        = $(patsubst rtl/%,$(SHIFT_TB_RTL_DIR)/%,$(BANK_RTL))
SHIFT_TB_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/rf_bank.json"))["clocks"][0]["period_ns"])')

.PHONY: rf_bank-shift-build sim-rf_bank-shift sim-rf_bank-shift-netlist

# RUNS
# The plusargs of the bench's [[extra_bench]] entry in the sign-off
# configuration, one run a line, so that make and sign-off run the same.
$(SHIFT_TB_BUILD)/runs.txt: $(SHIFT_TB_CONFIG) tb/rf_bank_shift.mk
	@mkdir -p $(@D)
	$(PYTHON) -c 'import sys, tomllib; \
	  runs = [run for bench in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []) \
	          if bench["top"] == sys.argv[2] for run in bench["plusargs"]]; \
	  print("\n".join(runs)) if runs else sys.exit("no runs of %s in %s" % (sys.argv[2], sys.argv[1]))' \
	  $(SHIFT_TB_CONFIG) $(SHIFT_TB_TOP) > $@.new
	mv $@.new $@

# BUILD
# As sign-off builds a bench, with the corrected SRAM model of tb/tb.mk
# and random start values.
$(SHIFT_TB_BUILD)/obj/V$(SHIFT_TB_TOP): $(SHIFT_TB_BENCH) $(SHIFT_TB_RTL) $(TB_SRAM) designs/rf_bank.json tb/rf_bank_shift.mk
	@test -n "$(SHIFT_TB_RTL)" && test -n "$(TB_SRAM)" || { echo "no RTL list or SRAM model for the shift bench"; exit 1; }
	@mkdir -p $(SHIFT_TB_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) --top-module $(SHIFT_TB_TOP) \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -Mdir $(SHIFT_TB_BUILD)/obj \
	  $(SHIFT_TB_RTL) $(TB_SRAM) $(SHIFT_TB_BENCH) -v $(TB_CELLS) \
	  > $(SHIFT_TB_BUILD)/build.log 2>&1 || { tail -40 $(SHIFT_TB_BUILD)/build.log; exit 1; }

rf_bank-shift-build: $(SHIFT_TB_BUILD)/obj/V$(SHIFT_TB_TOP)

# A run passes when it exits cleanly, prints no failure and ends on
# BENCH PASS. Every run is reported before the target fails.
# $(call shift_runs,BINARY,FOLDER)
define shift_runs
@failed=0; total=0; \
while read -r args; do \
  total=$$((total + 1)); \
  name=$$(echo "$$args $(SHIFT_TB_ARGS)" | sed 's/^+//; s/ *$$//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g'); \
  log=$(2)/$$name.log; \
  status=0; start=$$(date +%s%N); \
  timeout $(SHIFT_TB_TIMEOUT) $(1) $$args $(SHIFT_TB_ARGS) +period_ns=$(SHIFT_TB_PERIOD_NS) > $$log 2>&1 < /dev/null || status=$$?; \
  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
    echo "PASS $$name ($$took ms)"; \
  else \
    echo "FAIL $$name (exit $$status, $$took ms, see $$log)"; \
    { grep 'MISMATCH\|BENCH FAIL\|%Error\|words changed' $$log || true; } | head -6; \
    failed=$$((failed + 1)); \
  fi; \
done < $(SHIFT_TB_BUILD)/runs.txt; \
echo "$$((total - failed)) passed, $$failed failed"; \
test $$total -gt 0 && test $$failed -eq 0
endef

sim-rf_bank-shift: $(SHIFT_TB_BUILD)/obj/V$(SHIFT_TB_TOP) $(SHIFT_TB_BUILD)/runs.txt
	$(call shift_runs,$<,$(SHIFT_TB_BUILD))

# NETLIST
# A probe outside sign-off: the same runs on a gate-level netlist of the
# bank, on the cell models of verify/verify.mk. SHIFT_TB_ARGS=+last_scan_in=1
# ends the shift on the other phase of the alternating stream.
SHIFT_NETLIST_BUILD = $(SHIFT_TB_BUILD)/netlist

$(SHIFT_NETLIST_BUILD)/inputs.stamp: FORCE
	$(call content_stamp,$(SHIFT_TB_NETLIST) $(SHIFT_TB_BENCH) verify/netlist_cells.py tb/rf_bank_shift.mk,$(SHIFT_TB_NETLIST))

$(SHIFT_NETLIST_BUILD)/cells.v: $(SHIFT_NETLIST_BUILD)/inputs.stamp $(CELL_MODELS)/liberty.v
	$(PYTHON) verify/netlist_cells.py models --library $(CELL_MODELS)/liberty.v \
	  --macro fakeram7_256x32 --out $@ $(SHIFT_TB_NETLIST)

$(SHIFT_NETLIST_BUILD)/obj/V$(SHIFT_TB_TOP): $(SHIFT_NETLIST_BUILD)/inputs.stamp $(SHIFT_NETLIST_BUILD)/cells.v \
    $(CELL_MODELS)/liberty.v $(TB_SRAM)
	rm -rf $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module $(SHIFT_TB_TOP) \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -Mdir $(@D) \
	  $(SHIFT_TB_BENCH) $(SHIFT_TB_NETLIST) $(SHIFT_NETLIST_BUILD)/cells.v $(CELL_MODELS)/liberty.v $(TB_SRAM) \
	  > $(SHIFT_NETLIST_BUILD)/build.log 2>&1 || { tail -30 $(SHIFT_NETLIST_BUILD)/build.log; exit 1; }

sim-rf_bank-shift-netlist: $(SHIFT_NETLIST_BUILD)/obj/V$(SHIFT_TB_TOP) $(SHIFT_TB_BUILD)/runs.txt
	@echo "shift bench on $(SHIFT_TB_NETLIST)"
	$(call shift_runs,$<,$(SHIFT_NETLIST_BUILD))
