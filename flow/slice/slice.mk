# tmc_slice from RTL through detailed placement

SLICE := tmc_slice
SLICE_BUILD := $(BUILD)/$(SLICE)
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_FLOW := flow/slice
CLEAN_DIRS += $(SLICE_BUILD)

SLICE_RTL := rtl/common/tmc_pkg.sv \
  $(filter-out rtl/common/tmc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv))

SLICE_SDC := constraints/tmc_slice_func.sdc

# Synthesis
#
# Flops and clock buffers take the first Vt. LVT serves the paths that need it
# in synthesis, and SLVT is left to timing repair after placement.
SLICE_SYNTH_VT := RVT LVT
SLICE_SYNTH_SETTINGS := VT=$(SLICE_SYNTH_VT) DONT_USE=$(DONT_USE_CELLS)
SLICE_ORFS := $(SLICE_BUILD)/orfs
SLICE_ORFS_RESULTS := $(SLICE_ORFS)/results/asap7/$(SLICE)/base

# Floorplan (um). The core is sized from the first synthesis for 53%
# utilization after placement: 13,600 scan flops (4,960 um2), 3,760 um2 of
# other cells and 2,110 um2 of SRAM, over 0.53, give 20,400 um2. Taps, port
# buffers and repair add about as much as timing repair takes back.
SLICE_CORE_WIDTH := 142.56
SLICE_CORE_HEIGHT := 142.56
SLICE_CORE_MARGIN := 1.08
SLICE_TRACK_BUFFER_Y := 16.2
SLICE_CLEANER_Y := 88
SLICE_CLEANER_DENSITY := 0.45
SLICE_PIN_PITCH := 0.192
SLICE_MACRO_HALO := 2
SLICE_FLOORPLAN_SETTINGS := $(foreach v,CORE_WIDTH CORE_HEIGHT CORE_MARGIN TRACK_BUFFER_Y \
  CLEANER_Y CLEANER_DENSITY PIN_PITCH MACRO_HALO,$(v)=$(SLICE_$(v)))

# Placement
SLICE_PNR_VT := RVT LVT SLVT
SLICE_PLACE_DENSITY := 0.62
SLICE_SCAN_CHAINS := 4
SLICE_PLACE_SETTINGS := DENSITY=$(SLICE_PLACE_DENSITY)
SLICE_SCAN_SETTINGS := CHAINS=$(SLICE_SCAN_CHAINS)

# Environment of our own stages
SLICE_ENV := DESIGN=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=flow/common \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(call cell_lefs,$(SLICE_PNR_VT))" MACRO_LEFS=$(SRAM_LEF) \
  CORNERS=slow SLOW_LIBS="$(call corner_libs,$(SLICE_PNR_VT),SS) $(SRAM_LIB)" \
  SDC=$(SLICE_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)" REPORTS=$(SLICE_BUILD)/reports \
  $(foreach v,$(SLICE_FLOORPLAN_SETTINGS) $(SLICE_SCAN_SETTINGS) $(SLICE_PLACE_SETTINGS),SLICE_$(v))
SLICE_COMMON_TCL := flow/common/util.tcl
SLICE_PNR_SETTINGS := VT=$(SLICE_PNR_VT) THREADS=$(THREADS)

# Runs one of our own stages on the database or netlist given, writing the target
define slice_stage
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(SLICE_ENV) INPUT=$(1) OUTPUT=$@ \
	  $(OPENROAD) -log $(SLICE_BUILD)/logs/$(notdir $(basename $@)).log $(2)
endef

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-scan slice-place \
  slice-check slice-check-bad slice-early slice-image
ALL_TARGETS += slice slice-check slice-image
CI_TARGETS += slice slice-check slice-check-bad slice-early
SIGNOFF_CONFIGS += signoff/tmc_slice.toml

slice: $(SLICE_BUILD)/3_place.odb
slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/2_pdn.odb
slice-scan: $(SLICE_BUILD)/3_scan.odb
slice-place: $(SLICE_BUILD)/3_place.odb

# Synthesis (ORFS)
$(SLICE_STAMPS)/synth.hash: $(SLICE_RTL) $(SLICE_SDC) FORCE
	@$(HASH) $@ "$(SLICE_SYNTH_SETTINGS)" $(SLICE_RTL) $(SLICE_SDC) $(SLICE_FLOW)/config.mk

$(SLICE_BUILD)/1_synth.v: $(SLICE_STAMPS)/synth.hash
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) WORK_HOME=$(abspath $(SLICE_ORFS)) \
	  VERILOG_FILES="$(abspath $(SLICE_RTL))" SDC_FILE=$(abspath $(SLICE_SDC)) \
	  ASAP7_USE_VT="$(SLICE_SYNTH_VT)" DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) \
	  do-yosys-canonicalize do-yosys
	cp $(SLICE_ORFS)/logs/asap7/$(SLICE)/base/1_2_yosys.log $(SLICE_BUILD)/logs/1_synth.log
	cp $(SLICE_ORFS)/reports/asap7/$(SLICE)/base/synth_stat.txt $(SLICE_BUILD)/reports/1_synth_stat.txt
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan: die, macros, pins, taps
$(SLICE_STAMPS)/floorplan.hash: $(SLICE_BUILD)/1_synth.v $(SLICE_SDC) FORCE
	@$(HASH) $@ "$(SLICE_FLOORPLAN_SETTINGS) $(SLICE_PNR_SETTINGS)" $(SLICE_BUILD)/1_synth.v \
	  $(SLICE_SDC) $(SLICE_FLOW)/floorplan.tcl $(SLICE_COMMON_TCL)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan.hash
	$(call slice_stage,$(SLICE_BUILD)/1_synth.v,$(SLICE_FLOW)/floorplan.tcl)

# Power grid
$(SLICE_STAMPS)/pdn.hash: $(SLICE_BUILD)/2_floorplan.odb FORCE
	@$(HASH) $@ "$(SLICE_PNR_SETTINGS)" $(SLICE_BUILD)/2_floorplan.odb $(SLICE_SDC) \
	  $(SLICE_FLOW)/pdn.tcl $(SLICE_COMMON_TCL)

$(SLICE_BUILD)/2_pdn.odb: $(SLICE_STAMPS)/pdn.hash
	$(call slice_stage,$(SLICE_BUILD)/2_floorplan.odb,$(SLICE_FLOW)/pdn.tcl)

# Scan flop replacement
$(SLICE_STAMPS)/scan.hash: $(SLICE_BUILD)/2_pdn.odb FORCE
	@$(HASH) $@ "$(SLICE_SCAN_SETTINGS) $(SLICE_PNR_SETTINGS)" $(SLICE_BUILD)/2_pdn.odb $(SLICE_SDC) \
	  $(SLICE_FLOW)/scan.tcl flow/common/scan_replace.tcl flow/common/scan_stitch.tcl \
	  $(SLICE_COMMON_TCL)

$(SLICE_BUILD)/3_scan.odb: $(SLICE_STAMPS)/scan.hash
	$(call slice_stage,$(SLICE_BUILD)/2_pdn.odb,$(SLICE_FLOW)/scan.tcl)

# Global placement, chain stitching and electrical repair
$(SLICE_STAMPS)/global_place.hash: $(SLICE_BUILD)/3_scan.odb FORCE
	@$(HASH) $@ "$(SLICE_PLACE_SETTINGS) $(SLICE_SCAN_SETTINGS) $(SLICE_PNR_SETTINGS)" \
	  $(SLICE_BUILD)/3_scan.odb \
	  $(SLICE_SDC) $(SLICE_FLOW)/global_place.tcl flow/common/scan_stitch.tcl $(SLICE_COMMON_TCL)

$(SLICE_BUILD)/3_global_place.odb: $(SLICE_STAMPS)/global_place.hash
	$(call slice_stage,$(SLICE_BUILD)/3_scan.odb,$(SLICE_FLOW)/global_place.tcl)

# Detailed placement, checks and placed timing
$(SLICE_STAMPS)/place.hash: $(SLICE_BUILD)/3_global_place.odb FORCE
	@$(HASH) $@ "$(SLICE_PNR_SETTINGS)" $(SLICE_BUILD)/3_global_place.odb $(SLICE_SDC) \
	  $(SLICE_FLOW)/detail_place.tcl $(SLICE_COMMON_TCL)

$(SLICE_BUILD)/3_place.odb: $(SLICE_STAMPS)/place.hash
	$(call slice_stage,$(SLICE_BUILD)/3_global_place.odb,$(SLICE_FLOW)/detail_place.tcl)

# Floorplan and scan targets on the placed slice
slice-check: $(SLICE_BUILD)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --limits signoff/tmc_slice.limits.toml \
	  --chains $(SLICE_SCAN_CHAINS) --halo $(SLICE_MACRO_HALO) $< | tee $(SLICE_BUILD)/reports/check_floorplan.txt

# The check must fail on a floorplan with known faults
slice-check-bad:
	@mkdir -p $(SLICE_BUILD)/reports
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py --limits signoff/tmc_slice.limits.toml \
	  --chains $(SLICE_SCAN_CHAINS) --halo $(SLICE_MACRO_HALO) $(addprefix --lef ,$(TECH_LEF) $(call cell_lefs,RVT) $(SRAM_LEF)) \
	  tests/cases/floorplan_faults.def >$(SLICE_BUILD)/reports/check_floorplan_bad.txt; then \
	  echo "check_floorplan passed a floorplan with known faults"; exit 1; fi
	grep -c '^MISS' $(SLICE_BUILD)/reports/check_floorplan_bad.txt
	for item in utilization orientation keep_out pin_side pin_keep_out supply_pins chains; do \
	  grep -q "^MISS $$item" $(SLICE_BUILD)/reports/check_floorplan_bad.txt \
	    || { echo "check_floorplan missed the $$item fault"; exit 1; }; done

slice-early: $(SLICE_BUILD)/3_place.odb
	signoff run signoff/tmc_slice.toml --early $<

slice-image: $(SLICE_BUILD)/tmc_slice_placed.png

$(SLICE_BUILD)/tmc_slice_placed.png: $(SLICE_BUILD)/3_place.odb $(SLICE_FLOW)/image.tcl
	$(SLICE_ENV) INPUT=$< OUTPUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash -no_init -threads $(THREADS) $(SLICE_FLOW)/image.tcl
