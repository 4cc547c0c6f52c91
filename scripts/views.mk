# hand-off views of every level in one folder, from each level's final
# database, with a list that names the database and commit of each view
VIEWS = $(BUILD)/views
VIEW_MODES = func shift
VIEW_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)

mode_sdc = $(call orfs,$(1)) NUM_CORES=2 VIEW_ODB=$(call results,$(1))/6_final.odb VIEW_MODE=$(2) \
	VIEW_SDC=$(VIEWS)/$(1)/$(1)_$(2).sdc run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$(2)

.PHONY: views views-partitions views-top
views: views-partitions views-top
	cd $(VIEWS) && find . -type f ! -name views.txt | sort | while read file; do \
	  printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %y "$$file" | cut -d. -f1)" "$(VIEW_COMMIT)"; \
	done > views.txt
	cat $(VIEWS)/views.txt

# partitions: abstract, netlist and Liberty at each corner (top-views), the
# extracted parasitics of the final database and the SDC of each mode
views-partitions: top-views
	for level in imc_bnk imc_sch; do \
	  mkdir -p $(VIEWS)/$$level; \
	  cp $(TOP_VIEWS)/$$level.lef $(TOP_VIEWS)/$$level.v $(TOP_VIEWS)/$${level}_*.lib $(TOP_VIEWS)/$${level}_*.latency $(VIEWS)/$$level/; \
	  cp $(call results,$$level)/6_final.spef $(VIEWS)/$$level/$$level.spef; \
	  echo "$$level from $(call results,$$level)/6_final.odb" > $(VIEWS)/$$level/source.txt; \
	done
	$(foreach level,imc_bnk imc_sch,$(foreach mode,$(VIEW_MODES),$(call mode_sdc,$(level),$(mode)) &&)) true

# top: GDS with both partitions merged, netlist, parasitics and the SDC of each mode
views-top:
	mkdir -p $(VIEWS)/imc_top
	cp $(call results,imc_top)/6_final.gds $(VIEWS)/imc_top/imc_top.gds
	cp $(call results,imc_top)/6_final.spef $(VIEWS)/imc_top/imc_top.spef
	$(call mode_sdc,imc_top,func) VIEW_NETLIST=$(VIEWS)/imc_top/imc_top.v
	$(call mode_sdc,imc_top,shift)
