# tmc top level from RTL through detailed placement

TOP := tmc
TOP_BUILD := $(BUILD)/$(TOP)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_FLOW := flow/top
CLEAN_DIRS += $(TOP_BUILD)

TOP_RTL := rtl/common/tmc_pkg.sv \
  $(filter-out rtl/common/tmc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/tmc_func.sdc

# Slice abstract: the slice flow's once it exists, else a placeholder of the size
# that the slice's floorplan gives
TOP_PLACEHOLDER := $(TOP_BUILD)/placeholder
TOP_PLACEHOLDER_WIDTH := $(shell python3 -c "print($(SLICE_CORE_WIDTH) + 2 * $(SLICE_CORE_MARGIN))")
TOP_PLACEHOLDER_HEIGHT := $(shell python3 -c "print($(SLICE_CORE_HEIGHT) + 2 * $(SLICE_CORE_MARGIN))")
ifneq ($(wildcard $(BUILD)/tmc_slice/tmc_slice.lef),)
TOP_SLICE_LEF := $(BUILD)/tmc_slice/tmc_slice.lef
TOP_SLICE_LIB := $(BUILD)/tmc_slice/tmc_slice_SS.lib
else
TOP_SLICE_LEF := $(TOP_PLACEHOLDER)/tmc_slice.lef
TOP_SLICE_LIB := $(TOP_PLACEHOLDER)/tmc_slice_ss.lib
endif
TOP_PLL_LEF := views/tmc_pll.lef
TOP_PLL_LIB := views/tmc_pll_ss.lib
TOP_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_PLL_LEF) $(TOP_PLL_LIB)

# Synthesis
#
# Flops and clock buffers take LVT, since the top's paths are mostly wire.
TOP_SYNTH_VT := LVT RVT
TOP_SYNTH_SETTINGS := VT=$(TOP_SYNTH_VT) DONT_USE=$(DONT_USE_CELLS)
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/$(TOP)/base

# Floorplan and placement
TOP_PNR_VT := LVT RVT
TOP_TAPCELL := TAPCELL_ASAP7_75t_L
TOP_STATION_SOUTH := u_trunk_south/*
TOP_STATION_NORTH := u_trunk_north/*
TOP_INGRESS := u_ingress/*
TOP_EAST := u_east/*
TOP_RESET_SYNC := u_clock_reset.u_sync_*
TOP_PLACE_DENSITY := 0.55
TOP_SCAN_CHAINS := 4
TOP_SCAN_FIRST := 32
TOP_FLOORPLAN_SETTINGS := TAPCELL=$(TOP_TAPCELL) STATION_SOUTH=$(TOP_STATION_SOUTH) \
  STATION_NORTH=$(TOP_STATION_NORTH) INGRESS=$(TOP_INGRESS) EAST=$(TOP_EAST) \
  RESET_SYNC=$(TOP_RESET_SYNC)
TOP_PLACE_SETTINGS := DENSITY=$(TOP_PLACE_DENSITY) CHAINS=$(TOP_SCAN_CHAINS) \
  SCAN_FIRST=$(TOP_SCAN_FIRST)

# Environment of our own stages
TOP_COMMON := flow/common
TOP_ENV := DESIGN=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=$(TOP_COMMON) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(call cell_lefs,$(TOP_PNR_VT))" \
  MACRO_LEFS="$(TOP_SLICE_LEF) $(TOP_PLL_LEF) $(SRAM_LEF)" \
  CORNERS=slow SLOW_LIBS="$(call corner_libs,$(TOP_PNR_VT),SS) $(TOP_SLICE_LIB) $(TOP_PLL_LIB) $(SRAM_LIB)" \
  SDC=$(TOP_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)" REPORTS=$(TOP_BUILD)/reports \
  $(foreach v,$(TOP_FLOORPLAN_SETTINGS) $(TOP_PLACE_SETTINGS),TOP_$(v))
TOP_COMMON_TCL := $(TOP_COMMON)/util.tcl $(TOP_FLOW)/checks.tcl
TOP_PNR_SETTINGS := VT=$(TOP_PNR_VT) THREADS=$(THREADS)

# Runs one stage: INPUT is the first prerequisite of the stamp, OUTPUT the target
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ENV) INPUT=$(1) OUTPUT=$@ \
	  $(OPENROAD) -log $(TOP_BUILD)/logs/$(notdir $(basename $@)).log $(2)
endef

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place \
  top-check top-check-bad top-early top-image
ALL_TARGETS += top top-check top-image
CI_TARGETS += top-check-bad
SIGNOFF_CONFIGS += signoff/tmc.toml

top: $(TOP_BUILD)/3_place.odb
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-scan: $(TOP_BUILD)/3_scan.odb
top-place: $(TOP_BUILD)/3_place.odb

# Placeholder slice abstract, never a hand-off view
$(TOP_STAMPS)/placeholder.hash: FORCE
	@$(HASH) $@ "$(TOP_PLACEHOLDER_WIDTH) $(TOP_PLACEHOLDER_HEIGHT)" $(TOP_FLOW)/slice_placeholder.py doc/interface.rst

$(TOP_PLACEHOLDER)/tmc_slice.lef $(TOP_PLACEHOLDER)/tmc_slice_ss.lib &: $(TOP_STAMPS)/placeholder.hash
	python3 $(TOP_FLOW)/slice_placeholder.py --out $(TOP_PLACEHOLDER) \
	  --width $(TOP_PLACEHOLDER_WIDTH) --height $(TOP_PLACEHOLDER_HEIGHT)

# Synthesis (ORFS)
$(TOP_STAMPS)/synth.hash: $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) FORCE
	@$(HASH) $@ "$(TOP_SYNTH_SETTINGS)" $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW)/config.mk

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth.hash
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_ORFS)) \
	  VERILOG_FILES="$(abspath $(TOP_RTL))" SDC_FILE=$(abspath $(TOP_SDC)) \
	  ADDITIONAL_LEFS="$(abspath $(TOP_SLICE_LEF) $(TOP_PLL_LEF))" \
	  ADDITIONAL_LIBS="$(abspath $(TOP_SLICE_LIB) $(TOP_PLL_LIB))" \
	  ASAP7_USE_VT="$(TOP_SYNTH_VT)" DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) \
	  do-yosys-canonicalize do-yosys
	cp $(TOP_ORFS)/logs/asap7/$(TOP)/base/1_2_yosys.log $(TOP_BUILD)/logs/1_synth.log
	cp $(TOP_ORFS)/reports/asap7/$(TOP)/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan: die, slices, PLL, keep-outs, pins, station regions, taps
$(TOP_STAMPS)/floorplan.hash: $(TOP_BUILD)/1_synth.v $(TOP_SDC) FORCE
	@$(HASH) $@ "$(TOP_FLOORPLAN_SETTINGS) $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/1_synth.v \
	  $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON_TCL)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	$(call top_stage,$(TOP_BUILD)/1_synth.v,$(TOP_FLOW)/floorplan.tcl)

# Power grid and bumps
$(TOP_STAMPS)/pdn.hash: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(HASH) $@ "$(TOP_PNR_SETTINGS)" $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) \
	  $(TOP_FLOW)/pdn.tcl $(TOP_COMMON_TCL)

$(TOP_BUILD)/2_pdn.odb: $(TOP_STAMPS)/pdn.hash
	$(call top_stage,$(TOP_BUILD)/2_floorplan.odb,$(TOP_FLOW)/pdn.tcl)

# Scan flop replacement
$(TOP_STAMPS)/scan.hash: $(TOP_BUILD)/2_pdn.odb FORCE
	@$(HASH) $@ "$(TOP_PNR_SETTINGS)" $(TOP_BUILD)/2_pdn.odb $(TOP_SDC) \
	  $(TOP_FLOW)/scan.tcl $(wildcard flow/common/scan_*.tcl) $(TOP_COMMON_TCL)

$(TOP_BUILD)/3_scan.odb: $(TOP_STAMPS)/scan.hash
	$(call top_stage,$(TOP_BUILD)/2_pdn.odb,$(TOP_FLOW)/scan.tcl)

# Global placement, chain stitching and electrical repair
$(TOP_STAMPS)/global_place.hash: $(TOP_BUILD)/3_scan.odb FORCE
	@$(HASH) $@ "$(TOP_PLACE_SETTINGS) $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/3_scan.odb \
	  $(TOP_SDC) $(TOP_FLOW)/global_place.tcl $(wildcard flow/common/scan_*.tcl) $(TOP_COMMON_TCL)

$(TOP_BUILD)/3_global_place.odb: $(TOP_STAMPS)/global_place.hash
	$(call top_stage,$(TOP_BUILD)/3_scan.odb,$(TOP_FLOW)/global_place.tcl)

# Detailed placement, checks and placed timing
$(TOP_STAMPS)/place.hash: $(TOP_BUILD)/3_global_place.odb FORCE
	@$(HASH) $@ "$(TOP_PNR_SETTINGS)" $(TOP_BUILD)/3_global_place.odb $(TOP_SDC) \
	  $(TOP_FLOW)/detail_place.tcl $(TOP_COMMON_TCL)

$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/place.hash
	$(call top_stage,$(TOP_BUILD)/3_global_place.odb,$(TOP_FLOW)/detail_place.tcl)

# Floorplan targets on the placed top
top-check: $(TOP_BUILD)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_top_floorplan.py $< | tee $(TOP_BUILD)/reports/check_top_floorplan.txt

# The check must fail on a floorplan with known faults
top-check-bad:
	@mkdir -p $(TOP_BUILD)/reports
	if $(OPENROAD_PYTHON) scripts/check_top_floorplan.py tests/cases/top_floorplan_faults.def \
	  --lef $(TECH_LEF) $(call cell_lefs,LVT) tests/cases/top_floorplan_faults.lef \
	  >$(TOP_BUILD)/reports/check_top_floorplan_bad.txt; then \
	  echo "check_top_floorplan passed a floorplan with known faults"; exit 1; fi
	for item in channel orientation pll_center pll_keepout pll_routing pin_side routing_layers vdda; do \
	  grep -q "^MISS $$item" $(TOP_BUILD)/reports/check_top_floorplan_bad.txt \
	    || { echo "check_top_floorplan missed the $$item fault"; exit 1; }; done

top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/tmc.toml --early $<

top-image: $(TOP_BUILD)/tmc_placed.png

$(TOP_BUILD)/tmc_placed.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/image.tcl
	$(TOP_ENV) INPUT=$< OUTPUT=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash -no_init -threads $(THREADS) $(TOP_FLOW)/image.tcl
