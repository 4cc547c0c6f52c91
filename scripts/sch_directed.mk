.PHONY: sch-directed

SCH_DIRECTED_TESTS ?= drain moves shared ranks open displaced relabel landing plain quiet order
# tests that draw their timing from +seed run on every seed, the others once
SCH_DIRECTED_SEEDED ?= relabel landing
SCH_DIRECTED_SEEDS ?= $(shell seq 1 16)
SCH_DIRECTED_JOBS ?= 2
SCH_DIRECTED_OUT ?= $(BUILD)/sch_directed

sch_directed_sources = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/imc_sch.json"))["files"]))') tb/imc_sch_tb.sv

$(SCH_DIRECTED_OUT)/obj/bench: designs/imc_sch.json models/*.sv $(wildcard rtl/common/*.sv rtl/sch/*.sv) tb/imc_sch_tb.sv
	mkdir -p $(SCH_DIRECTED_OUT)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(SCH_DIRECTED_OUT)/obj --cc --main --exe \
		--prefix Vbench --top-module imc_sch_tb -o bench --x-initial unique --x-assign unique \
		models/*.sv $(sch_directed_sources) > $(SCH_DIRECTED_OUT)/build.log 2>&1 \
		|| { echo "SCH DIRECTED FAIL: Verilator stopped, see $(SCH_DIRECTED_OUT)/build.log"; exit 1; }
	$(MAKE) -s -C $(SCH_DIRECTED_OUT)/obj -f Vbench.mk -j $(SCH_DIRECTED_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(SCH_DIRECTED_OUT)/compile.log 2>&1 \
		|| { echo "SCH DIRECTED FAIL: the C++ build stopped, see $(SCH_DIRECTED_OUT)/compile.log"; exit 1; }

sch-directed: $(SCH_DIRECTED_OUT)/obj/bench
	@failed=""; \
	for test in $(SCH_DIRECTED_TESTS); do \
		seeds=1; \
		case " $(SCH_DIRECTED_SEEDED) " in *" $$test "*) seeds="$(SCH_DIRECTED_SEEDS)";; esac; \
		missed=""; runs=0; shown=""; \
		for seed in $$seeds; do \
			log=$(SCH_DIRECTED_OUT)/$$test-$$seed.log; \
			timeout 300 $(SCH_DIRECTED_OUT)/obj/bench +test=$$test +seed=$$seed > $$log 2>&1; \
			verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
			runs=$$((runs + 1)); \
			if [ "$$verdict" != "BENCH PASS" ]; then \
				missed="$$missed $$seed"; \
				if [ -z "$$shown" ]; then shown=$$log; fi; \
			fi; \
		done; \
		if [ -z "$$missed" ] && [ $$runs -eq 1 ]; then \
			echo "$$test: BENCH PASS"; \
		elif [ -z "$$missed" ]; then \
			echo "$$test: BENCH PASS on all $$runs seeds"; \
		else \
			echo "$$test: fails on $$(echo $$missed | wc -w) of $$runs seeds ($${missed# }), the first:"; \
			grep -E '^(ERROR|BENCH)' $$shown | head -n 5 | sed 's/^/  /'; \
			grep -q '^BENCH' $$shown || echo "  no BENCH verdict"; \
			failed="$$failed $$test"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "SCH DIRECTED FAIL:$$failed"; exit 1; fi; \
	echo "SCH DIRECTED PASS: $(SCH_DIRECTED_TESTS)"
