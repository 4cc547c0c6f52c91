.PHONY: workload-seeds

WORKLOAD_SEEDS ?= 1 2 3 4 5 6 7 8 9
WORKLOAD_JOBS ?= 2
WORKLOAD_OUT ?= $(BUILD)/workload_seeds

design_field = $(shell python3 -c 'import json; d = json.load(open("designs/imc_top.json")); print(" ".join($(1)))')

workload_sources = $(call design_field,d["files"] + d["bench"]["files"])
workload_plusargs = $(call design_field,[a for a in d["bench"]["plusargs"] if "+test=workload" in a.split()])
workload_period = $(call design_field,[str(d["clocks"][0]["period_ns"])])

# the sign-off bench's Verilator options, with the project's models of the macros and the clock gate cell
$(WORKLOAD_OUT)/obj/bench: designs/imc_top.json models/*.sv $(wildcard rtl/*/*.sv) tb/imc_tb.sv tb/imc_ref_model.sv tb/imc_egress.sv
	@test -n "$(workload_plusargs)" || { echo "WORKLOAD FAIL: designs/imc_top.json has no +test=workload run"; exit 1; }
	mkdir -p $(WORKLOAD_OUT)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(WORKLOAD_OUT)/obj --cc --main --exe \
		--prefix Vbench --top-module imc_tb -o bench --x-initial unique --x-assign unique \
		--output-groups 2 --output-split-cfuncs 1000 models/*.sv $(workload_sources) > $(WORKLOAD_OUT)/build.log 2>&1 \
		|| { echo "WORKLOAD FAIL: Verilator stopped, see $(WORKLOAD_OUT)/build.log"; exit 1; }
	$(MAKE) -s -C $(WORKLOAD_OUT)/obj -f Vbench.mk -j $(WORKLOAD_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(WORKLOAD_OUT)/compile.log 2>&1 \
		|| { echo "WORKLOAD FAIL: the C++ build stopped, see $(WORKLOAD_OUT)/compile.log"; exit 1; }

# goals: copy_cells_missing 0, conflict_truncations 0, orig_cells_per_kcycle at least 3000
workload-seeds: $(WORKLOAD_OUT)/obj/bench
	@rm -f $(WORKLOAD_OUT)/seed_*.log
	@printf '%s\n' $(WORKLOAD_SEEDS) | xargs -P $(WORKLOAD_JOBS) -I{} sh -c \
		'timeout 600 $(WORKLOAD_OUT)/obj/bench +verilator+seed+1 $(workload_plusargs) +seed={} +period_ns=$(workload_period) > $(WORKLOAD_OUT)/seed_{}.log 2>&1'
	@missed=""; \
	for seed in $(WORKLOAD_SEEDS); do \
		log=$(WORKLOAD_OUT)/seed_$$seed.log; \
		echo "seed $$seed:"; \
		grep '^FIGURE ' $$log | sed 's/^/  /'; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		echo "  $${verdict:-no BENCH verdict}"; \
		result=$$(awk ' \
			$$1 == "FIGURE" { value[$$2] = $$3; seen[$$2] = 1 } \
			END { \
				if (!seen["copy_cells_missing"] || !seen["conflict_truncations"] || !seen["orig_cells_per_kcycle"]) { print "a goal figure is missing"; exit } \
				if (value["copy_cells_missing"] != 0) print "copy_cells_missing " value["copy_cells_missing"] " against 0"; \
				if (value["conflict_truncations"] != 0) print "conflict_truncations " value["conflict_truncations"] " against 0"; \
				if (value["orig_cells_per_kcycle"] < 3000) print "orig_cells_per_kcycle " value["orig_cells_per_kcycle"] " below 3000" \
			}' $$log); \
		if [ -n "$$result" ]; then echo "$$result" | sed 's/^/  MISS /'; fi; \
		if [ "$$verdict" != "BENCH PASS" ]; then grep '^ERROR' $$log | head -n 5 | sed 's/^/  /'; fi; \
		if [ -n "$$result" ] || [ "$$verdict" != "BENCH PASS" ]; then missed="$$missed $$seed"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "WORKLOAD FAIL: seeds$$missed miss a goal or fail, of seeds $(WORKLOAD_SEEDS)"; exit 1; fi; \
	echo "WORKLOAD PASS: seeds $(WORKLOAD_SEEDS)"
