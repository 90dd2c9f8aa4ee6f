# Rotondo-HQS build: RTL checks, flow stages, sign-off and the protocol models.
REVISION ?= base
CONFIG   := signoff/rotondo_hqs.toml
SIGNOFF  ?= signoff
# Extra flags for the full sign-off run, such as --record to write runs/signoff.csv
SIGNOFF_FLAGS ?=
BUILD    := build/$(REVISION)

.PHONY: all ci bench bench-final metal-spacing-test metal-spacing-match netlist-keep-test early global-place-check route-overflow-test signoff model clean layout-picture layout-picture-routed congestion-map drc-map

all: finish

include flow.mk
include checks.mk
include checks_scan.mk
-include murphi/model.mk

# Checks that run on every landing: the bench of each revision, then the flow through global placement
ci: bench bench-final reset-x route-overflow-test metal-spacing-test netlist-keep-test global_place early global-place-check

bench:
	$(SIGNOFF) run $(CONFIG) -D revision=$(REVISION) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(REVISION)-bench

# The final revision's bench, coverage and mutants, whatever REVISION is
bench-final:
	$(SIGNOFF) run $(CONFIG) -D revision=final -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/final-bench

# The own metal spacing check, fed small layouts with gaps at and under each layer's floor, and the
# match of its markers against the router's report, fed markers with and without a violation
metal-spacing-test:
	python3 scripts/metal_spacing/test.py
	python3 scripts/metal_spacing/router_match_test.py

# Each marker of the own metal spacing check against the last detailed route's violation report: the
# ECO stage's when its full repair (ECO_REPAIR=1) routes, else the route stage's
SPACING_ROUTER_RPT ?= $(if $(filter 1,$(ECO_REPAIR)),$(BUILD_DIR)/reports/5_3_eco_drc.rpt,$(BUILD_DIR)/reports/5_2_route_drc.rpt)
metal-spacing-match:
	python3 scripts/metal_spacing/router_match.py $(CHECK_DIR)/metal_spacing/metal_spacing.lyrdb $(SPACING_ROUTER_RPT)

# Synthesis's keep step, fed a remapped module that it must keep and a changed one that it must not
netlist-keep-test:
	python3 scripts/netlist_keep_test.py

early: $(GLOBAL_PLACE_ODB)
	$(SIGNOFF) run $(CONFIG) -D revision=$(REVISION) -j $(NUM_CORES) --early $(GLOBAL_PLACE_ODB) \
	  --out build/signoff/$(REVISION)-early

# The global-route stage's overflow check, fed tables within and over its limit and outputs without one
route-overflow-test:
	tclsh scripts/test_route_overflow.tcl

global-place-check: $(GLOBAL_PLACE_ODB)
	CHECK_STAGE=global CHECK_DB=$(GLOBAL_PLACE_ODB) NETLIST_DB=$(FLOORPLAN_ODB) $(RUN_OPENROAD) scripts/floorplan_check.tcl \
	  > $(BUILD_DIR)/reports/global_place_check.txt; \
	  status=$$?; cat $(BUILD_DIR)/reports/global_place_check.txt; exit $$status

# Full sign-off from a clean checkout: every stage to GDS, the project's own checks on the final
# database, then the sign-off run. The own checks run to the end even after a miss, and the target
# fails if any of them or the sign-off run fails.
signoff: finish
	@status=0; \
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory scan-shift clock-report SCAN_SHIFT_DB=$(FINAL_ODB) CLOCK_REPORT_DB=$(FINAL_ODB) \
	  CLOCK_REPORT_SPEF=$(BUILD_DIR)/route/5_3_eco.spef || status=1; \
	$(SIGNOFF) run $(CONFIG) -D revision=$(REVISION) -j $(NUM_CORES) --out build/signoff/$(REVISION) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# The layout picture in runs/, drawn from the placed database
layout-picture: $(PLACED_ODB)
	echo "read_db $(PLACED_ODB); write_def $(BUILD_DIR)/place/3_place.def" > $(BUILD_DIR)/place/write_def.tcl
	$(RUN_OPENROAD) $(BUILD_DIR)/place/write_def.tcl > $(BUILD_DIR)/logs/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/place/3_place.def runs/layout_placed.png

# The routed layout picture in runs/, drawn from the final DEF with its signal wires
layout-picture-routed: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/final/final.def runs/layout_routed.png routing

# Map of the detailed router's violations, from its report, with the count by layer and along the strip
DRC_RPT ?= $(BUILD_DIR)/reports/5_2_route_drc.rpt
DRC_DB ?= $(PLACED_ODB)
DRC_PNG ?= $(BUILD_DIR)/reports/drc_map.png
drc-map:
	MACRO_DB=$(DRC_DB) $(RUN_OPENROAD) scripts/macro_boxes.tcl | grep -v '^\[' > $(BUILD_DIR)/reports/macro_boxes.txt
	python3 scripts/drc_map.py $(DRC_RPT) $(BUILD_DIR)/reports/macro_boxes.txt $(DRC_PNG) $(DIE_WIDTH) $(DIE_HEIGHT)

# Overflow map of a global route, from its congestion report
CONGESTION_RPT ?= $(BUILD_DIR)/reports/5_1_congestion.rpt
CONGESTION_DB ?= $(PLACED_ODB)
CONGESTION_PNG ?= $(BUILD_DIR)/reports/congestion.png
congestion-map:
	MACRO_DB=$(CONGESTION_DB) $(RUN_OPENROAD) scripts/macro_boxes.tcl | grep -v '^\[' > $(BUILD_DIR)/reports/macro_boxes.txt
	python3 scripts/congestion_map.py $(CONGESTION_RPT) $(BUILD_DIR)/reports/macro_boxes.txt $(CONGESTION_PNG) $(DIE_WIDTH) $(DIE_HEIGHT)
