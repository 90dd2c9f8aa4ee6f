# Own checks: reset simulation, Vt mix, utilization, region density and metal spacing

# The database defaults to the revision's final one, with no fallback: a missing database fails.
CHECK_DB ?= build/$(REVISION)/final/final.odb
CHECK_GDS ?= build/$(REVISION)/final/final.gds
CHECK_DIR = $(BUILD_DIR)/checks
CHECK_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads 1
RESET_X_RTL ?= $(RTL_DIR)
OWN_CHECKS = reset-x vt-mix utilization own-region-density metal-spacing

.PHONY: own-checks $(OWN_CHECKS)

# Each check prints its report and keeps a copy in the build folder.
define own_check
	@mkdir -p $(CHECK_DIR)
	@$(TIME) $(1) > $(CHECK_DIR)/$(2).txt 2>&1; status=$$?; cat $(CHECK_DIR)/$(2).txt; exit $$status
endef

reset-x:
	$(call own_check,bash scripts/reset_x/run.sh $(CHECK_DIR)/reset_x $(RESET_X_RTL) "$(REVISION_DEFINES)",reset_x)

vt-mix:
	$(call own_check,env CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/vt_mix.tcl,vt_mix)

utilization:
	$(call own_check,env CHECK_DB=$(CHECK_DB) REVISION=$(REVISION) $(CHECK_OPENROAD) scripts/utilization.tcl,utilization)

own-region-density:
	$(call own_check,env CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) flow/region_density.tcl,region_density)

# The whole die's metal against each layer's smallest spacing, on the GDS (sign-off's DRC judges sampled
# windows of it)
metal-spacing:
	$(call own_check,python3 scripts/metal_spacing/run.py $(CHECK_GDS) $(CHECK_DIR)/metal_spacing $(NUM_CORES),metal_spacing)

# Every check runs even after a miss, and the last line counts them.
own-checks:
	@passed=0; failed=0; missed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECK_DB=$(CHECK_DB) CHECK_GDS=$(CHECK_GDS); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$check"; \
	  fi; \
	done; \
	test -z "$$missed" || echo "own checks missed on $(CHECK_DB):$$missed"; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Pin identity between the revisions, on their floorplan databases unless named otherwise
PIN_BASE_DB ?= build/base/floorplan/2_floorplan.odb
PIN_FINAL_DB ?= build/final/floorplan/2_floorplan.odb

.PHONY: pin-identity

pin-identity:
	$(call own_check,env PIN_BASE_DB=$(PIN_BASE_DB) PIN_FINAL_DB=$(PIN_FINAL_DB) $(CHECK_OPENROAD) scripts/pin_identity.tcl,pin_identity)
