.PHONY: sch-directed

SCH_DIRECTED_TESTS ?= drain moves shared ranks open displaced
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
		log=$(SCH_DIRECTED_OUT)/$$test.log; \
		timeout 300 $(SCH_DIRECTED_OUT)/obj/bench +test=$$test > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		echo "$$test: $${verdict:-no BENCH verdict}"; \
		grep '^ERROR' $$log | head -n 5 | sed 's/^/  /'; \
		if [ "$$verdict" != "BENCH PASS" ]; then failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "SCH DIRECTED FAIL:$$failed"; exit 1; fi; \
	echo "SCH DIRECTED PASS: $(SCH_DIRECTED_TESTS)"
