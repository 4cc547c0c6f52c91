# target checks that the sign-off does not measure, each run on the furthest
# stage that a level's flow has written

CHECKS_DIR = $(BUILD)/checks
UTILIZATION_LIMIT ?= 62
UTILIZATION_TARGET ?= 52
check_db = $(or $(CHECK_DB_$(1)),$(firstword $(wildcard $(addprefix $(call results,$(1))/,\
	6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb))))
check_openroad = openroad -no_init -no_splash -threads 1 -exit
check_sta = sta -no_init -no_splash -threads 1 -exit
write_netlist = CHECK_DESIGN=$(call check_db,$(1)) NETLIST=$(CHECKS_DIR)/$(1).v \
	$(check_openroad) scripts/write_netlist.tcl > $(CHECKS_DIR)/$(1)_netlist.log 2>&1 || \
	{ tail -n 3 $(CHECKS_DIR)/$(1)_netlist.log; echo "CHECK header_stages FAIL: no netlist of $(1)"; exit 1; }

.PHONY: checks check-utilization check-utilization-imc_bnk check-utilization-imc_sch
.PHONY: check-channels check-vt-mix check-header-stages check-abutment checks-bad
checks:
	@failed=""; \
	for check in check-utilization-imc_bnk check-utilization-imc_sch check-channels check-vt-mix check-header-stages check-abutment; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

check-utilization: check-utilization-imc_bnk check-utilization-imc_sch

check-utilization-imc_bnk check-utilization-imc_sch: check-utilization-%:
	@CHECK_DESIGN=$(call check_db,$*) UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	  $(check_openroad) scripts/check_utilization.tcl

check-channels:
	@CHECK_DESIGN=$(call check_db,imc_top) $(check_openroad) scripts/check_channels.tcl

# nets between partition pins that the top leaves without a wire, which
# sign-off's parasitics check counts as open, must meet pin to pin
check-abutment:
	@CHECK_DESIGN=$(call check_db,imc_top) $(check_openroad) scripts/check_abutment.tcl

check-vt-mix:
	@VT_TOP=$(call check_db,imc_top) VT_PARTITIONS="$(call check_db,imc_bnk) $(call check_db,imc_sch)" \
	  $(check_openroad) scripts/check_vt_mix.tcl

# the netlists are written from the same databases as the other checks read
check-header-stages:
	@mkdir -p $(CHECKS_DIR)
	@$(call write_netlist,imc_top)
	@$(call write_netlist,imc_bnk)
	@HEADER_TOP_NETLIST=$(CHECKS_DIR)/imc_top.v HEADER_BNK_NETLIST=$(CHECKS_DIR)/imc_bnk.v \
	HEADER_LIBERTY="$(call flow_setting,imc_bnk,SLOW_LIB_FILES)" $(check_sta) scripts/check_header_stages.tcl

# every check must reject its bad input with its own verdict; one that stops
# without it, on a missing file or a crash, fails here as well
reject = if $(2) > $(CHECKS_DIR)/bad_$(1).log 2>&1; then \
	  echo "$(1) passed its bad input"; exit 1; \
	elif tail -n 1 $(CHECKS_DIR)/bad_$(1).log | grep "^CHECK $(1) FAIL: " | grep -v "cannot run"; then \
	  echo "$(1) rejected its bad input, as it must"; \
	else \
	  echo "$(1) stopped without judging its bad input:"; tail -n 5 $(CHECKS_DIR)/bad_$(1).log; exit 1; \
	fi

checks-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call reject,utilization,CHECK_DESIGN=tests/cases/utilization_bad.def UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) \
	  $(check_openroad) scripts/check_utilization.tcl)
	@$(call reject,channels,CHECK_DESIGN=tests/cases/top_channels_bad.def CHECK_LEFS=tests/cases/partition_blocks.lef \
	  $(check_openroad) scripts/check_channels.tcl)
	@$(call reject,abutment,CHECK_DESIGN=tests/cases/abutment_bad.def CHECK_LEFS=tests/cases/abutment_blocks.lef \
	  $(check_openroad) scripts/check_abutment.tcl)
	@$(call reject,vt_mix,VT_TOP=tests/cases/vt_bad.def $(check_openroad) scripts/check_vt_mix.tcl)
	@$(call reject,header_stages,HEADER_TOP_NETLIST=tests/cases/header_bad_top.v \
	  HEADER_BNK_NETLIST=tests/cases/header_bad_bnk.v HEADER_LIBERTY="$(call flow_setting,imc_bnk,SLOW_LIB_FILES)" \
	  $(check_sta) scripts/check_header_stages.tcl)
