.PHONY: sustained-forms

# a run takes about a second, and most forms miss on few seeds, so many are run
SUSTAINED_A_SEEDS ?= $(shell seq 1 32)
SUSTAINED_A_LENGTHS ?= long short
SUSTAINED_B_SEEDS ?= $(shell seq 1 64)
SUSTAINED_B_LENGTHS ?= long
# (c) loses originals on about one run in 50 read in random order or banks in turn, mostly past seed 64
SUSTAINED_C_SEEDS ?= $(shell seq 1 512)
SUSTAINED_C_LENGTHS ?= long
SUSTAINED_D_SEEDS ?= $(shell seq 1 64)
SUSTAINED_D_LENGTHS ?= long
SUSTAINED_E_SEEDS ?= $(shell seq 1 64)
SUSTAINED_E_LENGTHS ?= long
SUSTAINED_F_SEEDS ?= $(shell seq 1 256)
SUSTAINED_F_LENGTHS ?= long
# (a), (d) and (f) read the oldest chain first and (e) in random order; (b) names no order and (c) any order, so both run in every order
SUSTAINED_A_ORDERS ?= oldest
SUSTAINED_B_ORDERS ?= oldest random banks
SUSTAINED_C_ORDERS ?= random oldest banks
SUSTAINED_D_ORDERS ?= oldest
SUSTAINED_E_ORDERS ?= random
SUSTAINED_F_ORDERS ?= oldest
# (d) and (e) count every fourth packet over all ports as packets start and as they are generated; (a) to (c) and (f) mirror per port
SUSTAINED_A_COUNTS ?= start
SUSTAINED_B_COUNTS ?= start
SUSTAINED_C_COUNTS ?= start
SUSTAINED_D_COUNTS ?= start generated
SUSTAINED_E_COUNTS ?= start generated
SUSTAINED_F_COUNTS ?= start
SUSTAINED_FORMS ?= a b c d e f
SUSTAINED_JOBS ?= 4
SUSTAINED_TIMEOUT ?= 300
SUSTAINED_ARGS ?=
SUSTAINED_OUT ?= $(BUILD)/sustained_forms

# the workload's bench, whose file comes later in the include order
WORKLOAD_OUT ?= $(BUILD)/workload_seeds

sustained_form_runs = $(foreach count,$(SUSTAINED_$(1)_COUNTS),$(foreach order,$(SUSTAINED_$(1)_ORDERS),$(foreach length,$(SUSTAINED_$(1)_LENGTHS),$(foreach seed,$(SUSTAINED_$(1)_SEEDS),$(2)-$(length)-$(order)-$(count)-$(seed)))))
sustained_key = $(subst a,A,$(subst b,B,$(subst c,C,$(subst d,D,$(subst e,E,$(subst f,F,$(1)))))))
sustained_runs = $(foreach form,$(SUSTAINED_FORMS),$(call sustained_form_runs,$(call sustained_key,$(form)),$(form)))
sustained_groups = $(foreach form,$(SUSTAINED_FORMS),$(foreach count,$(SUSTAINED_$(call sustained_key,$(form))_COUNTS),$(foreach order,$(SUSTAINED_$(call sustained_key,$(form))_ORDERS),$(form)-$(order)-$(count))))

# runs are named form-lengths-order-count-seed
# goals: every original cell written, no packet dropped, no conflict truncation, copy_cells_missing 0, every copy started
sustained-forms: $(WORKLOAD_OUT)/obj/bench
	@rm -rf $(SUSTAINED_OUT)
	@mkdir -p $(SUSTAINED_OUT)
	@printf '%s\n' $(sustained_runs) | xargs -P $(SUSTAINED_JOBS) -I{} sh -c \
		'set -- $$(echo {} | tr - " "); \
		timeout $(SUSTAINED_TIMEOUT) $(WORKLOAD_OUT)/obj/bench +verilator+seed+1 +test=sustained +form=$$1 +lengths=$$2 +order=$$3 +count=$$4 +seed=$$5 \
			$(SUSTAINED_ARGS) +period_ns=$(workload_period) > $(SUSTAINED_OUT)/{}.log 2>&1; \
		echo $$? > $(SUSTAINED_OUT)/{}.rc'
	@failed=""; \
	for run in $(sustained_runs); do \
		log=$(SUSTAINED_OUT)/$$run.log; \
		echo "$$run:"; \
		grep '^FIGURE ' $$log | sed 's/^/  /'; \
		verdict=$$(grep '^VERDICT ' $$log | tail -n 1); \
		bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		echo "  $${verdict:-no VERDICT}"; \
		echo "  $${bench:-no BENCH verdict}"; \
		if [ -z "$$verdict" ] || [ -z "$$bench" ]; then \
			failed="$$failed; $$run has no verdict (exit $$(cat $(SUSTAINED_OUT)/$$run.rc))"; \
		elif [ "$$bench" != "BENCH PASS" ]; then \
			grep '^ERROR' $$log | head -n 5 | sed 's/^/  /'; \
			failed="$$failed; $$run fails the bench"; \
		elif [ "$${verdict#VERDICT MET}" = "$$verdict" ]; then \
			failed="$$failed; $$run misses $${verdict#*: }"; \
		fi; \
	done; \
	for group in $(sustained_groups); do \
		form=$${group%%-*}; count=$${group##*-}; order=$${group#*-}; order=$${order%-*}; \
		awk -v form=$$form -v order=$$order -v count=$$count ' \
			FNR == 1 { runs++ } \
			$$1 == "INFO" && $$2 == "at" && $$3 == "most" { if ($$4 > most) most = $$4; four += $$(NF - 1) } \
			$$1 == "FIGURE" { value[$$2] = $$3 } \
			$$1 == "VERDICT" && $$2 == "MISS" { missed++ } \
			$$1 == "FIGURE" && $$2 == "copies_in_step" { \
				unwritten += value["orig_cells_offered"] - value["orig_cells_written"]; \
				dropped += value["orig_packets_dropped"]; truncated += value["orig_truncated"]; \
				conflicts += value["conflict_truncations"]; missing += value["copy_cells_missing"]; \
				skipped += value["copies_asked"] - value["copies_started"] } \
			END { printf "form %s reading %s with the %s count: %d of %d runs miss, orig cells not written %d, orig packets dropped %d, orig truncated %d, conflict truncations %d, copy cells missing %d, copies not started %d, at most %d copies at once, all ports in a copy at %d edges\n", \
				form, order, count, missed, runs, unwritten, dropped, truncated, conflicts, missing, skipped, most, four }' \
			$(SUSTAINED_OUT)/$$form-*-$$order-$$count-*.log; \
	done; \
	if [ -n "$$failed" ]; then echo "SUSTAINED FAIL: $${failed#; }"; exit 1; fi; \
	echo "SUSTAINED PASS: every goal met on $(words $(sustained_runs)) runs"
