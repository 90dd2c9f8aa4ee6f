# Build stages through placement, for REVISION=base (default) or final

REVISION ?= base
NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_DIR ?= rtl
BUILD_DIR ?= build/$(REVISION)
OPENROAD ?= openroad

# Outline, 6:1, fixed at RTL freeze
# The planned 384 x 64 um assumed 7,500 um2 of cells after scan. The 48-slot netlist measures about
# 14,400 um2, which this outline holds at 50%.
DIE_WIDTH ?= 486
DIE_HEIGHT ?= 81

export REVISION NUM_CORES FLOW_HOME PLATFORM_DIR BUILD_DIR DIE_WIDTH DIE_HEIGHT

ifeq ($(filter base final,$(REVISION)),)
  $(error REVISION must be base or final)
endif
REVISION_DEFINES_base :=
REVISION_DEFINES_final := -DHQS_FINAL
REVISION_DEFINES := $(REVISION_DEFINES_$(REVISION))

# The platform's list plus DFFHQx4, which has no scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FILES = $(sort $(wildcard constraints/*.sdc))

# The final revision's RTL is the base files with those of rtl/final/ copied over them, composed in its
# build folder, so that the synthesis set-up reads one folder for either revision. The file list comes
# from the sources, not from the composed folder, so the stage hash never sees a stale copy.
FINAL_RTL_DIR = $(BUILD_DIR)/rtl
FINAL_RTL_NAMES = $(sort $(notdir $(wildcard rtl/*.sv rtl/final/*.sv)))
ifeq ($(REVISION),final)
  RTL_DIR := $(FINAL_RTL_DIR)
  RTL_FILES = $(addprefix $(RTL_DIR)/,$(FINAL_RTL_NAMES))
  RTL_COMPOSE = final-rtl
endif

ORFS_WORK = $(abspath $(BUILD_DIR)/synth/orfs)
ORFS_NETLIST = $(ORFS_WORK)/results/asap7/rotondo_hqs/base/1_2_yosys.v
RUN_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES)
TIME = /usr/bin/time -f 'elapsed %e s, peak %M kB'

SYNTH_NETLIST = $(BUILD_DIR)/synth/1_synth.v
FLOORPLAN_ODB = $(BUILD_DIR)/floorplan/2_floorplan.odb
GLOBAL_PLACE_ODB = $(BUILD_DIR)/place/3_1_global_place.odb
PLACED_ODB = $(BUILD_DIR)/place/3_place.odb
CTS_ODB = $(BUILD_DIR)/cts/4_cts.odb

.PHONY: synth floorplan global_place place cts global_route route eco finish handoff region-density floorplan-check final-rtl FORCE
FORCE:

# A stage reruns only when the hash of its inputs and settings changes.
define input_hash
	@mkdir -p $(@D) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Composed RTL of the final revision, rebuilt on every run; only its content reaches the hash
final-rtl:
	rm -rf $(FINAL_RTL_DIR)
	mkdir -p $(FINAL_RTL_DIR)
	cp rtl/*.sv $(FINAL_RTL_DIR)/
	cp rtl/final/*.sv $(FINAL_RTL_DIR)/

# Synthesis
# ABC maps a module differently when other modules change, even with its own RTL unchanged (the 48
# slots grew 7% with the reference timer's repair). Each module that yosys proves equivalent to the
# same module of the revision's reference netlist, the synthesis of its RTL before the repairs made
# after the freeze, keeps that reference mapping.
REFERENCE_NETLIST = netlist/rotondo_hqs-$(REVISION).v.gz
KEEP_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
synth: $(SYNTH_NETLIST)

$(BUILD_DIR)/synth/inputs.sha256: $(RTL_COMPOSE) FORCE
	$(call input_hash,$(RTL_FILES) flow/config.mk scripts/netlist_keep.py $(REFERENCE_NETLIST),$(REVISION) $(REVISION_DEFINES) $(SYNTH_DONT_USE) $(KEEP_LIBS) $(NUM_CORES))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	rm -rf $(ORFS_WORK)
	$(TIME) $(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ORFS_WORK) RTL_DIR=$(abspath $(RTL_DIR)) REVISION_DEFINES="$(REVISION_DEFINES)" \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(ORFS_NETLIST) > $(BUILD_DIR)/logs/1_synth.log 2>&1
	cp $(ORFS_WORK)/reports/asap7/rotondo_hqs/base/synth_stat.txt $(BUILD_DIR)/reports/1_synth_stat.txt
	$(TIME) python3 scripts/netlist_keep.py $(ORFS_NETLIST) $(REFERENCE_NETLIST) $@.new \
	  $(BUILD_DIR)/reports/1_synth_keep.txt $(BUILD_DIR)/synth/keep $(KEEP_LIBS) > $(BUILD_DIR)/logs/1_synth_keep.log 2>&1
	mv $@.new $@

# Floorplan: outline, macros, pins, taps, grid, scan swap
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/libs.tcl flow/settings.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
floorplan: $(FLOORPLAN_ODB)

$(BUILD_DIR)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call input_hash,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(SDC_FILES),$(DIE_WIDTH) $(DIE_HEIGHT) $(NUM_CORES))

$(FLOORPLAN_ODB): $(BUILD_DIR)/floorplan/inputs.sha256
	$(TIME) $(RUN_OPENROAD) flow/floorplan.tcl > $(BUILD_DIR)/logs/2_floorplan.log 2>&1

# Global placement
global_place: $(GLOBAL_PLACE_ODB)

$(BUILD_DIR)/place/global_place.sha256: $(FLOORPLAN_ODB) FORCE
	$(call input_hash,$(FLOORPLAN_ODB) flow/global_place.tcl flow/scan_stitch.tcl flow/libs.tcl flow/settings.tcl $(SDC_FILES),$(NUM_CORES))

$(GLOBAL_PLACE_ODB): $(BUILD_DIR)/place/global_place.sha256
	$(TIME) $(RUN_OPENROAD) flow/global_place.tcl > $(BUILD_DIR)/logs/3_1_global_place.log 2>&1

# Repair at both corners and detailed placement
place: $(PLACED_ODB)

$(BUILD_DIR)/place/place.sha256: $(GLOBAL_PLACE_ODB) FORCE
	$(call input_hash,$(GLOBAL_PLACE_ODB) flow/place.tcl flow/scan_enable_tree.tcl flow/libs.tcl flow/settings.tcl $(SDC_FILES),$(NUM_CORES))

$(PLACED_ODB): $(BUILD_DIR)/place/place.sha256
	$(TIME) $(RUN_OPENROAD) flow/place.tcl > $(BUILD_DIR)/logs/3_place.log 2>&1

# Clock tree, then repair with the tree's latencies
cts: $(CTS_ODB)

$(BUILD_DIR)/cts/inputs.sha256: $(PLACED_ODB) FORCE
	$(call input_hash,$(PLACED_ODB) flow/cts.tcl flow/libs.tcl flow/settings.tcl $(SDC_FILES),$(NUM_CORES))

$(CTS_ODB): $(BUILD_DIR)/cts/inputs.sha256
	$(TIME) $(RUN_OPENROAD) flow/cts.tcl > $(BUILD_DIR)/logs/4_cts.log 2>&1

# Global routing with antenna and timing repair, from the clock tree's database unless ROUTE_INPUT
# names another (a placed database can be routed while the tree is not built yet)
ROUTE_INPUT ?= $(CTS_ODB)
GLOBAL_ROUTE_ODB = $(BUILD_DIR)/route/5_1_global_route.odb
global_route: $(GLOBAL_ROUTE_ODB)

$(BUILD_DIR)/route/global_route.sha256: $(ROUTE_INPUT) FORCE
	$(call input_hash,$(ROUTE_INPUT) flow/global_route.tcl flow/libs.tcl flow/settings.tcl $(SDC_FILES),$(ROUTE_INPUT) $(NUM_CORES))

$(GLOBAL_ROUTE_ODB): $(BUILD_DIR)/route/global_route.sha256
	ROUTE_INPUT=$(ROUTE_INPUT) $(TIME) $(RUN_OPENROAD) flow/global_route.tcl > $(BUILD_DIR)/logs/5_1_global_route.log 2>&1

# Detailed routing and extraction
# The detailed router runs alone at the end of the flow, so it gets more threads, pinned like the rest.
DETAIL_ROUTE_CORES := 12
# A number is the router's last iteration, counted from 0; empty, the router runs until it converges.
# On the base floorplan it does not converge: 100,775 violations after the first iteration, 51,308
# after the third and 25,684 after the fourth, whose costlier rip-up halves the count, then 8 to 21%
# less an iteration (runs r18 and r20). The default stops after that fourth iteration (about 85
# minutes at 12 threads), so that make signoff ends in a working day with a layout that still holds
# the router's violations.
DETAIL_ROUTE_END_ITER ?= 3
ROUTED_ODB = $(BUILD_DIR)/route/5_route.odb
route: $(ROUTED_ODB)

$(BUILD_DIR)/route/route.sha256: $(GLOBAL_ROUTE_ODB) FORCE
	$(call input_hash,$(GLOBAL_ROUTE_ODB) flow/detail_route.tcl flow/libs.tcl flow/settings.tcl $(SDC_FILES),$(DETAIL_ROUTE_CORES) $(DETAIL_ROUTE_END_ITER))

$(ROUTED_ODB): $(BUILD_DIR)/route/route.sha256
	DETAIL_ROUTE_END_ITER=$(DETAIL_ROUTE_END_ITER) $(TIME) $(OPENROAD) -exit -no_init -no_splash -threads $(DETAIL_ROUTE_CORES) flow/detail_route.tcl > $(BUILD_DIR)/logs/5_2_route.log 2>&1

# ECO on the routed database, in one of three modes (ECO_REPAIR below). The full repair (1) splits
# clock leaves where a register's clock pin is over 50 ps of slew (flow/clock_split.tcl), repairs
# timing and slew on extracted parasitics and routes the nets it changed, or passes the database on
# unchanged when nothing misses. Its detailed route ends with the same iteration as the route stage's;
# when the router stops with DRT-1231 (a pin without an access point), the named cells' nets lose
# their wires and the route starts again, four attempts at most, before it falls back to routing
# every net from the guides.
ECO_ODB = $(BUILD_DIR)/route/5_3_eco.odb
# inplace (the default) repairs setup by Vt swaps and sizes that keep every pin in place, and makes
# them on the routed database in a second session so that every wire stays (r42); 1 repairs slew, setup and hold with new cells and routes the changed nets;
# 0 writes the routed database unchanged, so that sign-off judges the route stage's layout. On
# r39b's routed database (r41) the full repair met setup and hold in its own view and its route
# finished after one DRT-1231 restart, but the incremental global route gave the 1,769 changed nets
# routes at least 2.5 times their pin spans, on a grid whose other nets leave little room, and on the
# extracted result setup at SS fell from -369.5 ps to -536.9 ps.
ECO_REPAIR ?= inplace
eco: $(ECO_ODB)

$(BUILD_DIR)/route/eco.sha256: $(ROUTED_ODB) FORCE
	$(call input_hash,$(ROUTED_ODB) flow/eco.tcl flow/eco_apply.tcl flow/clock_split.tcl flow/libs.tcl flow/settings.tcl $(SDC_FILES),$(DETAIL_ROUTE_CORES) $(DETAIL_ROUTE_END_ITER) $(ECO_REPAIR))

# In the in-place mode a second session makes the kept changes on the routed database.
$(ECO_ODB): $(BUILD_DIR)/route/eco.sha256
	rm -f $(BUILD_DIR)/route/5_3_eco_changes.txt $@
	ECO_REPAIR=$(ECO_REPAIR) DETAIL_ROUTE_END_ITER=$(DETAIL_ROUTE_END_ITER) $(TIME) $(OPENROAD) -exit -no_init -no_splash -threads $(DETAIL_ROUTE_CORES) flow/eco.tcl > $(BUILD_DIR)/logs/5_3_eco.log 2>&1
	if [ "$(ECO_REPAIR)" = inplace ]; then \
	  $(TIME) $(RUN_OPENROAD) flow/eco_apply.tcl > $(BUILD_DIR)/logs/5_3_eco_apply.log 2>&1; \
	fi
	test -s $@

# Fill, final database, netlist, DEF and GDS
FINAL_ODB = $(BUILD_DIR)/final/final.odb
FINAL_GDS = $(BUILD_DIR)/final/final.gds
finish: $(FINAL_GDS)

$(BUILD_DIR)/final/finish.sha256: $(ECO_ODB) FORCE
	$(call input_hash,$(ECO_ODB) flow/finish.tcl flow/libs.tcl flow/settings.tcl,$(NUM_CORES))

$(FINAL_GDS): $(BUILD_DIR)/final/finish.sha256
	$(TIME) $(RUN_OPENROAD) flow/finish.tcl > $(BUILD_DIR)/logs/6_finish.log 2>&1

# Checks and reports on the placed database
region-density: $(PLACED_ODB)
	CHECK_DB=$(PLACED_ODB) $(RUN_OPENROAD) flow/region_density.tcl > $(BUILD_DIR)/reports/region_density.txt; \
	  status=$$?; cat $(BUILD_DIR)/reports/region_density.txt; exit $$status

floorplan-check: $(PLACED_ODB)
	CHECK_DB=$(PLACED_ODB) NETLIST_DB=$(FLOORPLAN_ODB) $(RUN_OPENROAD) scripts/floorplan_check.tcl > $(BUILD_DIR)/reports/floorplan_check.txt; \
	  status=$$?; cat $(BUILD_DIR)/reports/floorplan_check.txt; exit $$status

# Hand-off views of the finished layout: GDS, netlist, DEF, SPEF, the sign-off SDC of each mode, an
# abstract LEF, the pin placement and a timing model for each corner
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = SS TT FF
handoff: $(FINAL_GDS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/rotondo_hqs.gds
	cp $(BUILD_DIR)/final/final.v $(HANDOFF_DIR)/rotondo_hqs.v
	cp $(BUILD_DIR)/final/final.def $(HANDOFF_DIR)/rotondo_hqs.def
	cp $(BUILD_DIR)/route/5_3_eco.spef $(HANDOFF_DIR)/rotondo_hqs.spef
	cp constraints/rotondo_hqs_func.sdc constraints/rotondo_hqs_shift.sdc constraints/rotondo_hqs_ports.sdc \
	  constraints/rotondo_hqs_crossings.sdc $(HANDOFF_DIR)/
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(TIME) $(RUN_OPENROAD) flow/handoff.tcl > $(BUILD_DIR)/logs/7_handoff_$$corner.log 2>&1 || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_DIR)/rotondo_hqs_`echo $$corner | tr A-Z a-z`.lib || { echo "no timing model for $$corner"; exit 1; }; \
	done
	test -s $(HANDOFF_DIR)/rotondo_hqs.lef && test -s $(HANDOFF_DIR)/rotondo_hqs_pins.tcl
	ls -l $(HANDOFF_DIR)
