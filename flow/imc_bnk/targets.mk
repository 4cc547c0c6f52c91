# imc_bnk flow, on eight threads

.PHONY: bnk-synth bnk-floorplan bnk-global-place bnk-place bnk-image
bnk-synth:
	$(call orfs,imc_bnk) synth
	grep -A1 -m1 "cells$$" $(BUILD)/imc_bnk/reports/asap7/imc_bnk/base/synth_stat.txt || true

bnk-floorplan: bnk-synth
	$(call orfs,imc_bnk) floorplan

bnk-global-place: bnk-floorplan
	$(call orfs,imc_bnk) $(call results,imc_bnk)/3_3_place_gp.odb

# the flow hands the tree 3_place.odb, a copy made ahead of the repair
# after placement, so the repaired database takes its place
bnk-place: bnk-floorplan
	$(call orfs,imc_bnk) place place_repair_timing
	cp $(call results,imc_bnk)/3_6_place_repair_timing.odb $(call results,imc_bnk)/3_place.odb
	$(call orfs,imc_bnk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_7_place_report

bnk-image:
	QT_QPA_PLATFORM=offscreen $(call orfs,imc_bnk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl \
	  RUN_LOG_NAME_STEM=3_8_place_image IMAGE=$(BUILD)/imc_bnk/imc_bnk_place_full.png
	mkdir -p doc/images
	convert $(BUILD)/imc_bnk/imc_bnk_place_full.png -resize 600x -colors 64 doc/images/imc_bnk_place.png

# the later stages restart from the database of the stage before, and are
# not rebuilt from synthesis when a constraint or script changes
.PHONY: bnk-cts bnk-grt bnk-route bnk-eco bnk-final bnk-route-image bnk-signoff
bnk-cts:
	$(call orfs,imc_bnk) do-cts
	$(call orfs,imc_bnk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_report.tcl RUN_LOG_NAME_STEM=4_2_clock_report
	cat $(BUILD)/imc_bnk/reports/asap7/imc_bnk/base/4_clock.rpt

bnk-grt:
	$(call orfs,imc_bnk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

bnk-route:
	$(call orfs,imc_bnk) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the timing ECO on the routed block swaps threshold voltages alone and
# keeps its wires, in place of the flow's copy from 5_route.odb to
# 6_1_fill.odb (the platform has no density fill). Repair with new cells
# and a route again lost more than it gained on BNK (bnk-flow-15)
bnk-eco:
	$(call orfs,imc_bnk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
	  ECO_VT_SOURCE=5_route ECO_VT_GUIDES=route.guide
	$(call orfs,imc_bnk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_vt_apply \
	  ECO_VT_SOURCE=5_route

# the swap check on a list that swaps a port register to another family,
# on BNK's routed block: it must stop with FLW-0963 and write nothing
.PHONY: bnk-eco-vt-bad
bnk-eco-vt-bad:
	@if $(call orfs,imc_bnk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_apply.tcl RUN_LOG_NAME_STEM=eco_vt_apply_bad \
	  ECO_VT_SOURCE=5_route ECO_VT_SWAPS=$(CURDIR)/tests/cases/eco_vt_swaps_bad.txt \
	  ECO_VT_TARGET=$(BUILD)/imc_bnk/eco_vt_bad.odb > $(BUILD)/imc_bnk/eco_vt_bad.log 2>&1; then \
	  echo "eco_vt_apply.tcl took a swap to another family"; exit 1; \
	elif grep -q "FLW-0963" $(BUILD)/imc_bnk/eco_vt_bad.log; then \
	  echo "eco_vt_apply.tcl rejected the swap to another family, as it must"; \
	else \
	  echo "eco_vt_apply.tcl stopped without judging its bad list:"; tail -n 5 $(BUILD)/imc_bnk/eco_vt_bad.log; exit 1; \
	fi

bnk-final:
	$(call orfs,imc_bnk) do-6_1_fill.sdc do-6_final.sdc
	$(MAKE) bnk-eco
	$(call orfs,imc_bnk) do-6_report
	$(call orfs,imc_bnk) do-gds

bnk-route-image:
	IMAGE_ODB=$(call results,imc_bnk)/6_final.odb IMAGE_SVG=$(BUILD)/imc_bnk/imc_bnk_route.svg \
	  openroad -no_init -no_splash -exit flow/imc_top/layout_image.tcl
	convert $(BUILD)/imc_bnk/imc_bnk_route.svg -resize 600x -dither None -colors 12 PNG8:doc/images/imc_bnk_route.png

bnk-signoff:
	signoff run signoff/imc_bnk.toml --only timing,layout --out build/imc_bnk/signoff_tl -j $(NUM_CORES)

# checks, the first on the database through global placement as in CI

.PHONY: ci-bnk-place bnk-checks bnk-early check-floorplan-bnk check-floorplan-bad ci-checks-bad
ci-bnk-place: bnk-global-place
	$(MAKE) bnk-checks BNK_PLACED=$(call results,imc_bnk)/3_3_place_gp.odb

BNK_PLACED ?= $(call results,imc_bnk)/3_6_place_repair_timing.odb

bnk-checks:
	$(call orfs,imc_bnk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks CHECK_ODB=$(BNK_PLACED) CHECK_MEMORIES=16
	$(MAKE) check-floorplan-bnk BNK_PLACED=$(BNK_PLACED)
	$(MAKE) bnk-early BNK_PLACED=$(BNK_PLACED)

check-floorplan-bnk:
	CHECK_DESIGN=$(BNK_PLACED) \
	MIN_ROUTING_LAYER=$(call flow_setting,imc_bnk,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call flow_setting,imc_bnk,MAX_ROUTING_LAYER) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

bnk-early:
	signoff run signoff/imc_bnk.toml -j $(NUM_CORES) --early $(patsubst $(CURDIR)/%,%,$(BNK_PLACED)) \
	  --out build/imc_bnk/signoff_early

# the CI checks must reject constraints that leave endpoints untimed and name a missing port
ci-checks-bad:
	@if $(call orfs,imc_bnk) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_bad \
	  CHECK_ODB=$(BNK_PLACED) SDC_FILE=$(CURDIR)/tests/cases/imc_bnk_bad.sdc > /dev/null 2>&1; then \
	  echo "ci_checks passed bad constraints"; exit 1; \
	elif grep "CI CHECK FAIL" $(BUILD)/imc_bnk/logs/asap7/imc_bnk/base/ci_checks_bad.log; then \
	  echo "ci_checks rejected the bad constraints, as they must"; \
	else \
	  echo "ci_checks stopped without a CI CHECK FAIL line"; exit 1; \
	fi

# the checker must reject this case: memories that turn their pins away, and
# header pins that do not meet across the block
check-floorplan-bad:
	@mkdir -p $(BUILD)/ci
	@if CHECK_DESIGN=tests/cases/bnk_floorplan_bad.def MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/ci/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	elif grep "FLOORPLAN CHECK FAIL" $(BUILD)/ci/floorplan_bad.log | grep -v "no design file"; then \
	  echo "check_floorplan rejected the bad floorplan, as it must"; \
	else \
	  echo "check_floorplan stopped without judging the case"; cat $(BUILD)/ci/floorplan_bad.log; exit 1; \
	fi
