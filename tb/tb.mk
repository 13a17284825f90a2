PYTHON        ?= python3
VERILATOR     ?= verilator
TB_BUILD      ?= build/tb
TB_THREADS    ?= 4
TB_TIMEOUT    ?= 60
TB_SIM_ARGS   ?=
ASAP7_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog

TB_RUNS = workload conflict uniform mask config hazard queue error reset scan random1 random2

# DESIGN FILES
# design.json gives the RTL list, clock period and runs; without it the
# RTL list is read from $(TB_BUILD)/rtl_files, one path a line.

TB_DESIGN := $(wildcard design.json)

ifneq ($(TB_DESIGN),)
TB_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_PERIOD_NS := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print((d.get("clocks") or [{}])[0].get("period_ns") or 0.943)')
else
TB_RTL := $(shell cat $(TB_BUILD)/rtl_files 2>/dev/null)
TB_PERIOD_NS := 0.943
endif

TB_BENCH := tb/tarifa_rf_tb.sv
TB_SRAM  := $(TB_BUILD)/fakeram7_256x32.v
TB_CELLS := $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_BIN   := $(TB_BUILD)/obj/Vtarifa_rf_tb

.PHONY: vectors sim

vectors:
	$(PYTHON) model/gen_vectors.py

# SRAM MODEL
# The kit's model ORs a write into the old word, so the bench uses a copy
# with a plain write.

$(TB_SRAM): $(ASAP7_VERILOG)/fakeram7_256x32.v
	@mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@ || { rm -f $@; echo "SRAM model not corrected"; exit 1; }

# BUILD

$(TB_BIN): $(TB_BENCH) $(TB_RTL) $(TB_SRAM) $(TB_DESIGN)
	@test -n "$(TB_RTL)" || { echo "no RTL list: write design.json or $(TB_BUILD)/rtl_files"; exit 1; }
	@mkdir -p $(TB_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(TB_THREADS) --top-module tarifa_rf_tb \
	  -Mdir $(TB_BUILD)/obj $(TB_BENCH) $(TB_RTL) $(TB_SRAM) -v $(TB_CELLS) \
	  > $(TB_BUILD)/build.log 2>&1 || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# RUNS
# A run passes when it exits cleanly and its last own line is BENCH PASS.

$(TB_BUILD)/runs.txt: $(TB_DESIGN) tb/tb.mk
	@mkdir -p $(@D)
ifneq ($(TB_DESIGN),)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@
else
	printf '+test=%s\n' $(TB_RUNS) > $@
endif

sim: $(TB_BIN) $(TB_BUILD)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g'); \
	  log=$(TB_BUILD)/$$name.log; \
	  timeout $(TB_TIMEOUT) $(TB_BIN) $$args $(TB_SIM_ARGS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name (exit $$status, see $$log)"; grep 'MISMATCH\|BENCH FAIL\|%Error' $$log | head -12; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done < $(TB_BUILD)/runs.txt; \
	total=$$(grep -c . $(TB_BUILD)/runs.txt); \
	echo "$$((total - failed)) passed, $$failed failed"; \
	test $$total -gt 0 && test $$failed -eq 0
