# tmc_slice from RTL to GDS, and its views for the top

SLICE := tmc_slice
SLICE_BUILD := $(BUILD)/$(SLICE)
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_FLOW := flow/slice
CLEAN_DIRS += $(SLICE_BUILD) $(BUILD)/$(SLICE)_ci

# SLICE_CI = 1 is the quick variant that CI runs through global placement:
# global placement without timing and no repair.
SLICE_CI ?= 0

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

# Floorplan (um). The core is sized for 53% utilization after placement: with
# LANES = 4 the placed slice holds 9,826 um2 of cells (14,737 scan flops among
# them) and 2,107 um2 of SRAM, which over 0.53 give 22,510 um2, a square of
# 556 rows and 2,780 sites. The margin of two rows leaves the die at 151.2 um.
SLICE_CORE_WIDTH := 150.12
SLICE_CORE_HEIGHT := 150.12
SLICE_CORE_MARGIN := 0.54
SLICE_TRACK_BUFFER_Y := 16.2
SLICE_CLEANER_Y := 108
# The claim table's region is sized at half its synthesized cells' density.
# Scan, the tree, repair and hold buffers add 18% to its cells, and at 0.60
# the region reached 69% after repair, where legalization moved its 25,000
# cells 10 um on average and doubled the slice's wire length (slice-r10).
SLICE_CLEANER_DENSITY := 0.50
SLICE_PIN_PITCH := 0.192
SLICE_MACRO_HALO := 2
SLICE_FLOORPLAN_SETTINGS := $(foreach v,CORE_WIDTH CORE_HEIGHT CORE_MARGIN TRACK_BUFFER_Y \
  CLEANER_Y CLEANER_DENSITY PIN_PITCH MACRO_HALO,$(v)=$(SLICE_$(v)))

# Placement
SLICE_PNR_VT := RVT LVT SLVT
SLICE_PLACE_DENSITY := 0.62
SLICE_SCAN_CHAINS := 4
SLICE_PLACE_SETTINGS := DENSITY=$(SLICE_PLACE_DENSITY) CI=$(SLICE_CI)
SLICE_SCAN_SETTINGS := CHAINS=$(SLICE_SCAN_CHAINS)

# Clock tree and repair. The hold margin covers the 4 to 6 ps by which hold
# inside the slice reads worse in flat timing, and extraction after routing.
SLICE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
SLICE_CLOCK_ROOT := BUFx12f_ASAP7_75t_SL
SLICE_CLOCK_GATE := ICGx4_ASAP7_75t_SL
SLICE_GATE_SINKS := 30
SLICE_GATE_SPAN := 50
SLICE_SRAM_CLOCK_SPAN := 40
SLICE_LEAF_MARGIN := 6
SLICE_HOLD_MARGIN := 15
SLICE_SETUP_MARGIN := 20
SLICE_SLEW_MARGIN := 20
# Fanout limit of repair before routing. In slice-r13 the buffer trees that
# placement built left nets of 26 to 101 loads, whose routed slew came out up
# to 454 ps against the 320 ps limit, though their placement estimate had met
# it with the slew margin: a net's routed slew grows with its span and its
# wire on M2 and M3 faster than the estimate. Capping the loads a net drives
# caps its span.
SLICE_MAX_FANOUT := 20
SLICE_CTS_SETTINGS := CLOCK_ROOT=$(SLICE_CLOCK_ROOT) CLOCK_GATE=$(SLICE_CLOCK_GATE) \
  GATE_SINKS=$(SLICE_GATE_SINKS) GATE_SPAN=$(SLICE_GATE_SPAN) SRAM_CLOCK_SPAN=$(SLICE_SRAM_CLOCK_SPAN) \
  LEAF_MARGIN=$(SLICE_LEAF_MARGIN)
SLICE_REPAIR_SETTINGS := HOLD_MARGIN=$(SLICE_HOLD_MARGIN) SETUP_MARGIN=$(SLICE_SETUP_MARGIN) \
  SLEW_MARGIN=$(SLICE_SLEW_MARGIN) MAX_FANOUT=$(SLICE_MAX_FANOUT)

# Routing on M2 to M6 (M1 holds the cell pins and rails)
SLICE_SIGNAL_LAYERS := M2-M6
SLICE_CLOCK_LAYERS := M4-M6
SLICE_LAYER_ADJUSTMENT := 0.25
SLICE_ROUTE_SETTINGS := SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) \
  LAYER_ADJUSTMENT=$(SLICE_LAYER_ADJUSTMENT)

# ECO margins on extracted parasitics: the nets that the ECO changes are timed
# on placement estimates until the final stage extracts them. Slew gets 30%,
# because the scan enable nets that slice-r5's ECO buffered came out of
# routing up to 22% above their estimate (0.351 ns against 0.288).
# The routing ECO repairs hold, slew and load on the routed database and routes
# again the nets that it touched. In slice-r13 that incremental route still
# took every net's guide (track assignment of 328,082 vertical wires, its first
# pass as slow as the full route's), so it is off until it routes only the
# touched nets: the routed slice is kept with its misses, and the Vt ECO takes
# setup.
SLICE_ECO_REPAIR := 0
SLICE_ECO_SETUP_MARGIN := 10
SLICE_ECO_HOLD_MARGIN := 10
SLICE_ECO_SLEW_MARGIN := 30
# Detailed routing and the ECO, which routes the whole slice again, take more
# threads than the other stages, pinned like them.
SLICE_ROUTE_THREADS ?= 12
SLICE_ECO_THREADS ?= 12
SLICE_ECO_SETTINGS := ECO_REPAIR=$(SLICE_ECO_REPAIR) ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN)
# Vt ECO after the routing ECO: setup margin at SS on the routed extraction,
# rounds, and failing paths taken a round
SLICE_ECO_VT_SETUP_MARGIN := 10
SLICE_ECO_VT_ROUNDS := 20
SLICE_ECO_VT_PATHS := 50
SLICE_ECO_VT_SETTINGS := ECO_VT_SETUP_MARGIN=$(SLICE_ECO_VT_SETUP_MARGIN) ECO_VT_ROUNDS=$(SLICE_ECO_VT_ROUNDS) \
  ECO_VT_PATHS=$(SLICE_ECO_VT_PATHS)

# Liberty of every corner. The fakeregfile has a typical view only, which
# serves each corner with the SDC's derates.
slice_libs = $(call corner_libs,$(SLICE_PNR_VT),$(1)) $(SRAM_LIB)

# Environment of our own stages
SLICE_ENV := DESIGN=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=flow/common \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(call cell_lefs,$(SLICE_PNR_VT))" MACRO_LEFS=$(SRAM_LEF) \
  SLOW_LIBS="$(call slice_libs,SS)" FAST_LIBS="$(call slice_libs,FF)" \
  TYPICAL_LIBS="$(call slice_libs,TT)" \
  SDC=$(SLICE_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)" REPORTS=$(SLICE_BUILD)/reports \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SLICE_CLOCK_BUFFERS="$(SLICE_CLOCK_BUFFERS)" \
  $(foreach v,$(SLICE_FLOORPLAN_SETTINGS) $(SLICE_SCAN_SETTINGS) $(SLICE_PLACE_SETTINGS) \
    $(SLICE_CTS_SETTINGS) $(SLICE_REPAIR_SETTINGS) $(SLICE_ROUTE_SETTINGS) $(SLICE_ECO_SETTINGS) \
    $(SLICE_ECO_VT_SETTINGS),SLICE_$(v))
SLICE_COMMON_TCL := flow/common/util.tcl
SLICE_REPORTS_TCL := $(SLICE_COMMON_TCL) flow/common/reports.tcl
# The slice's runs repeat exactly only at one thread count, so it is pinned
# here apart from the top's.
SLICE_THREADS ?= 6
SLICE_PNR_SETTINGS := VT=$(SLICE_PNR_VT) THREADS=$(SLICE_THREADS)

# Runs one of our own stages on the database or netlist given, writing the
# target, with the corners given (placement times the slow corner alone), any
# further environment and the thread count if not the slice's
define slice_stage
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(SLICE_ENV) $(4) CORNERS="$(or $(3),slow)" INPUT=$(1) OUTPUT=$@ \
	  openroad -exit -no_splash -no_init -threads $(or $(5),$(SLICE_THREADS)) \
	  -log $(SLICE_BUILD)/logs/$(notdir $(basename $@)).log $(2)
endef

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-cts \
  slice-route slice-eco slice-eco-vt slice-final slice-gds slice-views slice-check slice-check-bad slice-early \
  slice-image slice-signoff slice-ci-place slice-ci-check slice-ci-early
ALL_TARGETS += slice slice-views slice-check slice-image
CI_TARGETS += slice-ci-place slice-ci-check slice-check-bad slice-ci-early
SIGNOFF_CONFIGS += signoff/tmc_slice.toml

slice: $(SLICE_BUILD)/6_final.gds
slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/2_pdn.odb
slice-scan: $(SLICE_BUILD)/3_scan.odb
slice-place: $(SLICE_BUILD)/3_place.odb
slice-cts: $(SLICE_BUILD)/4_repair.odb
slice-route: $(SLICE_BUILD)/5_route.odb
slice-eco: $(SLICE_BUILD)/5_eco.odb
slice-eco-vt: $(SLICE_BUILD)/5_eco_vt.odb
slice-final: $(SLICE_BUILD)/6_final.odb
slice-gds: $(SLICE_BUILD)/6_final.gds

# Synthesis (ORFS)
$(SLICE_STAMPS)/synth.hash: $(SLICE_RTL) $(SLICE_SDC) FORCE
	@$(HASH) $@ "$(SLICE_SYNTH_SETTINGS)" $(SLICE_RTL) $(SLICE_SDC) $(SLICE_FLOW)/config.mk

$(SLICE_BUILD)/1_synth.v: $(SLICE_STAMPS)/synth.hash
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) WORK_HOME=$(abspath $(SLICE_ORFS)) \
	  VERILOG_FILES="$(abspath $(SLICE_RTL))" SDC_FILE=$(abspath $(SLICE_SDC)) \
	  ASAP7_USE_VT="$(SLICE_SYNTH_VT)" DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(SLICE_THREADS) \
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
	@$(HASH) $@ "$(SLICE_PLACE_SETTINGS) $(SLICE_PNR_SETTINGS)" $(SLICE_BUILD)/3_global_place.odb \
	  $(SLICE_SDC) $(SLICE_FLOW)/detail_place.tcl $(SLICE_COMMON_TCL)

$(SLICE_BUILD)/3_place.odb: $(SLICE_STAMPS)/place.hash
	$(call slice_stage,$(SLICE_BUILD)/3_global_place.odb,$(SLICE_FLOW)/detail_place.tcl)

# Clock tree
$(SLICE_STAMPS)/cts.hash: $(SLICE_BUILD)/3_place.odb FORCE
	@$(HASH) $@ "$(SLICE_CTS_SETTINGS) $(SLICE_CLOCK_BUFFERS) $(SLICE_PNR_SETTINGS)" $(SLICE_BUILD)/3_place.odb $(SLICE_SDC) \
	  $(SLICE_FLOW)/cts.tcl flow/common/clock_tree.tcl flow/common/placement.tcl \
	  $(SLICE_REPORTS_TCL)

$(SLICE_BUILD)/4_cts.odb: $(SLICE_STAMPS)/cts.hash
	$(call slice_stage,$(SLICE_BUILD)/3_place.odb,$(SLICE_FLOW)/cts.tcl,slow fast)

# Setup and hold repair on the built tree at both corners
$(SLICE_STAMPS)/repair.hash: $(SLICE_BUILD)/4_cts.odb FORCE
	@$(HASH) $@ "$(SLICE_REPAIR_SETTINGS) $(SLICE_PNR_SETTINGS)" $(SLICE_BUILD)/4_cts.odb $(SLICE_SDC) \
	  $(SLICE_FLOW)/repair.tcl flow/common/placement.tcl $(SLICE_REPORTS_TCL)

$(SLICE_BUILD)/4_repair.odb: $(SLICE_STAMPS)/repair.hash
	$(call slice_stage,$(SLICE_BUILD)/4_cts.odb,$(SLICE_FLOW)/repair.tcl,slow fast)

# Global route
$(SLICE_STAMPS)/global_route.hash: $(SLICE_BUILD)/4_repair.odb FORCE
	@$(HASH) $@ "$(SLICE_ROUTE_SETTINGS) $(SLICE_PNR_SETTINGS)" \
	  $(SLICE_BUILD)/4_repair.odb $(SLICE_SDC) $(SLICE_FLOW)/global_route.tcl $(SLICE_REPORTS_TCL)

$(SLICE_BUILD)/5_global_route.odb: $(SLICE_STAMPS)/global_route.hash
	$(call slice_stage,$(SLICE_BUILD)/4_repair.odb,$(SLICE_FLOW)/global_route.tcl,slow fast)

# Detailed route
$(SLICE_STAMPS)/route.hash: $(SLICE_BUILD)/5_global_route.odb FORCE
	@$(HASH) $@ "$(SLICE_ROUTE_SETTINGS) $(SLICE_PNR_SETTINGS) ROUTE_THREADS=$(SLICE_ROUTE_THREADS)" \
	  $(SLICE_BUILD)/5_global_route.odb \
	  $(SLICE_SDC) $(SLICE_FLOW)/route.tcl $(SLICE_REPORTS_TCL)

$(SLICE_BUILD)/5_route.odb: $(SLICE_STAMPS)/route.hash
	$(call slice_stage,$(SLICE_BUILD)/5_global_route.odb,$(SLICE_FLOW)/route.tcl,slow fast,,$(SLICE_ROUTE_THREADS))

# Timing and slew ECO on the routed database
$(SLICE_STAMPS)/eco.hash: $(SLICE_BUILD)/5_route.odb FORCE
	@$(HASH) $@ "$(SLICE_ECO_SETTINGS) $(SLICE_ROUTE_SETTINGS) $(SLICE_PNR_SETTINGS) ECO_THREADS=$(SLICE_ECO_THREADS)" \
	  $(SLICE_BUILD)/5_route.odb $(SLICE_SDC) $(SLICE_FLOW)/eco.tcl \
	  $(SLICE_REPORTS_TCL)

$(SLICE_BUILD)/5_eco.odb: $(SLICE_STAMPS)/eco.hash
	$(call slice_stage,$(SLICE_BUILD)/5_route.odb,$(SLICE_FLOW)/eco.tcl,slow fast,,$(SLICE_ECO_THREADS))

# The routing ECO writes its closing extraction beside its database.
$(SLICE_BUILD)/5_eco_after.spef: $(SLICE_BUILD)/5_eco.odb
	@:

# Vt ECO on the routed database: no cell moves and no wire changes
$(SLICE_STAMPS)/eco_vt.hash: $(SLICE_BUILD)/5_eco.odb $(SLICE_BUILD)/5_eco_after.spef FORCE
	@$(HASH) $@ "$(SLICE_ECO_VT_SETTINGS) $(SLICE_PNR_SETTINGS)" \
	  $(SLICE_BUILD)/5_eco.odb $(SLICE_BUILD)/5_eco_after.spef $(SLICE_SDC) $(SLICE_FLOW)/eco_vt.tcl \
	  $(SLICE_REPORTS_TCL)

$(SLICE_BUILD)/5_eco_vt.odb: $(SLICE_STAMPS)/eco_vt.hash
	$(call slice_stage,$(SLICE_BUILD)/5_eco.odb,$(SLICE_FLOW)/eco_vt.tcl,slow fast,SLICE_ECO_SPEF=$(SLICE_BUILD)/5_eco_after.spef)

# Fill, final database, netlist, parasitics and timing
SLICE_FINAL := $(addprefix $(SLICE_BUILD)/6_final,.def .v _SS.spef _FF.spef)

$(SLICE_STAMPS)/final.hash: $(SLICE_BUILD)/5_eco_vt.odb FORCE
	@$(HASH) $@ "$(SLICE_PNR_SETTINGS)" $(SLICE_BUILD)/5_eco_vt.odb $(SLICE_SDC) \
	  $(SLICE_FLOW)/final.tcl flow/common/netlist.tcl $(SLICE_REPORTS_TCL)

$(SLICE_BUILD)/6_final.odb: $(SLICE_STAMPS)/final.hash
	$(call slice_stage,$(SLICE_BUILD)/5_eco_vt.odb,$(SLICE_FLOW)/final.tcl,slow fast)

# The final stage writes these beside its database. The empty recipe makes
# make read their new dates, so that the GDS and views follow a rerun.
$(SLICE_FINAL): $(SLICE_BUILD)/6_final.odb
	@:

# GDS, streamed by KLayout with the platform's layer map. The technology file
# names its LEFs relative to the DEF's folder, so it is written there.
SLICE_GDS_CELLS := $(foreach vt,$(SLICE_PNR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(SLICE_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(call cell_lefs,$(SLICE_PNR_VT)) $(SRAM_LEF) \
	  --reference-dir $(SLICE_BUILD)

# The fakeregfile has no layout, so its cell stays empty in the GDS.
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=$(SLICE) \
	  -rd in_def=$< -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE_BUILD)/logs/6_gds.log

# Views for the top: abstract, and Liberty of each corner in a session of its own
# ASAP7 has one set of extraction rules, so the typical view reads the slow
# corner's parasitics.
SLICE_VIEWS := $(SLICE_BUILD)/$(SLICE).lef $(foreach c,SS TT FF,$(SLICE_BUILD)/$(SLICE)_$(c).lib)
slice_view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
slice_view_spef = $(SLICE_BUILD)/6_final_$(if $(filter FF,$(1)),FF,SS).spef
slice-views: $(SLICE_VIEWS)

$(SLICE_BUILD)/$(SLICE).lef: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/1_synth.v $(SLICE_FLOW)/abstract.tcl \
  $(SLICE_COMMON_TCL)
	$(call slice_stage,$<,$(SLICE_FLOW)/abstract.tcl,slow,SLICE_NETLIST=$(SLICE_BUILD)/1_synth.v)

$(SLICE_BUILD)/$(SLICE)_%.lib: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final_SS.spef \
  $(SLICE_BUILD)/6_final_FF.spef $(SLICE_SDC) $(SLICE_FLOW)/timing_model.tcl $(SLICE_REPORTS_TCL)
	$(call slice_stage,$<,$(SLICE_FLOW)/timing_model.tcl,$(call slice_view_corner,$*),SLICE_SPEF=$(call slice_view_spef,$*))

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

slice-signoff: $(SLICE_BUILD)/6_final.gds
	signoff run signoff/tmc_slice.toml --out $(BUILD)/signoff/$(SLICE)

# CI variant in its own folder, through global placement and legalization
SLICE_CI_BUILD := $(BUILD)/$(SLICE)_ci

slice-ci-place:
	$(MAKE) --no-print-directory SLICE_BUILD=$(SLICE_CI_BUILD) SLICE_CI=1 \
	  $(SLICE_CI_BUILD)/3_place.odb

slice-ci-check: slice-ci-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --limits signoff/tmc_slice.limits.toml \
	  --chains $(SLICE_SCAN_CHAINS) --halo $(SLICE_MACRO_HALO) $(SLICE_CI_BUILD)/3_place.odb \
	  | tee $(SLICE_CI_BUILD)/reports/check_floorplan.txt

slice-ci-early: slice-ci-place
	signoff run signoff/tmc_slice.toml --early $(SLICE_CI_BUILD)/3_place.odb

# Picture of the routed slice
slice-image: $(SLICE_BUILD)/$(SLICE)_routed.png

# The picture is cut to 32 colours, which keeps it under 300 kB.
$(SLICE_BUILD)/$(SLICE)_routed.png: $(SLICE_BUILD)/6_final.odb $(SLICE_FLOW)/image.tcl
	$(SLICE_ENV) INPUT=$< OUTPUT=$(SLICE_BUILD)/image_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash -no_init -threads $(SLICE_THREADS) $(SLICE_FLOW)/image.tcl
	convert $(SLICE_BUILD)/image_full.png -colors 32 $@
