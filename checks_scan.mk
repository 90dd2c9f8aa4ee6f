# Scan shift simulation and clock tree report, on the databases of flow.mk

SCAN_SHIFT_DB ?= $(CTS_ODB)
SCAN_SHIFT_DIR = $(BUILD_DIR)/scan_shift
SCAN_CHAIN_REPORT = $(BUILD_DIR)/reports/scan_chains.txt
CLOCK_REPORT_DB ?= $(CTS_ODB)
# Parasitics for the clock report: empty for placement estimates, or the extraction of a routed database
CLOCK_REPORT_SPEF ?=

# Cell models from the typical Liberty; the clock gate and the SRAMs come from models/.
SCAN_SHIFT_LIBERTY = $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

.PHONY: scan-shift clock-report

scan-shift: $(SCAN_SHIFT_DB)
	@mkdir -p $(SCAN_SHIFT_DIR)
	SCAN_SHIFT_DB=$(SCAN_SHIFT_DB) SCAN_SHIFT_NETLIST=$(SCAN_SHIFT_DIR)/netlist.v \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/scan_shift/write_netlist.tcl > $(SCAN_SHIFT_DIR)/write_netlist.log 2>&1
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_SHIFT_LIBERTY); write_verilog -noattr $(SCAN_SHIFT_DIR)/cells.v" \
	  > $(SCAN_SHIFT_DIR)/cells.log 2>&1
	awk '/^chain / { print $$4 }' $(SCAN_CHAIN_REPORT) > $(SCAN_SHIFT_DIR)/lengths.txt
	test $$(wc -l < $(SCAN_SHIFT_DIR)/lengths.txt) -eq 16
	iverilog -g2012 -o $(SCAN_SHIFT_DIR)/scan_shift.vvp -s scan_shift_tb scripts/scan_shift/scan_shift_tb.sv \
	  $(SCAN_SHIFT_DIR)/netlist.v $(SCAN_SHIFT_DIR)/cells.v models/*.sv > $(SCAN_SHIFT_DIR)/compile.log 2>&1
	$(TIME) vvp -n $(SCAN_SHIFT_DIR)/scan_shift.vvp +lengths=$(SCAN_SHIFT_DIR)/lengths.txt > $(SCAN_SHIFT_DIR)/scan_shift.log 2>&1; \
	  status=$$?; cat $(SCAN_SHIFT_DIR)/scan_shift.log; \
	  grep -qx 'scan_shift: 16 passed, 0 failed' $(SCAN_SHIFT_DIR)/scan_shift.log && exit $$status || exit 1

clock-report: $(CLOCK_REPORT_DB)
	CLOCK_DB=$(CLOCK_REPORT_DB) CLOCK_SPEF=$(CLOCK_REPORT_SPEF) $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/clock_report.tcl \
	  > $(BUILD_DIR)/reports/clock_report.txt 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/reports/clock_report.txt; exit $$status
