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
TOP_SLICE_PNR_LIB := $(TOP_SLICE_LIB)
else
TOP_SLICE_LEF := $(TOP_PLACEHOLDER)/tmc_slice.lef
TOP_SLICE_LIB := $(TOP_PLACEHOLDER)/tmc_slice_ss.lib
TOP_SLICE_PNR_LIB := $(TOP_PLACEHOLDER)/tmc_slice_ss_latency.lib
endif
TOP_PLL_LEF := views/tmc_pll.lef
TOP_PLL_LIB := views/tmc_pll_ss.lib
TOP_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_PLL_LEF) $(TOP_PLL_LIB)
# Layout stages time the slice on a view with its own clock tree: the slice
# flow's, or the placeholder with the slice's insertion delay built in
# (slice_view_latency.tcl). Synthesis keeps the placeholder as it is.
TOP_PNR_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_PNR_LIB) $(TOP_PLL_LEF) $(TOP_PLL_LIB)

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
TOP_RESET_NETS := core_rst_n*,cfg_rst_n,out_clear_n
TOP_MERGE := u_merge_%d/*
# The merge stages' regions in the channels are sized at this density of
# their synthesized cells; at 0.5 each region is about 62 um of a channel's
# 151 um. The detailed router's markers after its second iteration lay in
# the band between the rows of slices, on M2 and M3, both at 0.6 (top-r36,
# 9,634) and at 0.5 (top-r37, 10,598).
TOP_MERGE_DENSITY := 0.5
# Fixed link and trunk buffers: placed as TOP_TRUNK_BUFFER, then repeated so
# that no wire of theirs is longer than TOP_LINK_SPACING um and sized by the
# wire that each drives (um:master, floorplan_drivers.tcl). Every tied input
# gets a tie cell of its own.
TOP_TRUNK_BUFFER := BUFx2_ASAP7_75t_L
TOP_LINK_SPACING := 100
TOP_LINK_DRIVERS := 50:BUFx2_ASAP7_75t_L,100:BUFx4_ASAP7_75t_L,200:BUFx8_ASAP7_75t_L
TOP_TIE_CELLS := TIELOx1_ASAP7_75t_L/L,TIEHIx1_ASAP7_75t_L/H
TOP_TIE_SEPARATION := 2
TOP_INPUT_BUFFER_ROWS := 32
TOP_PLACE_DENSITY := 0.75
TOP_SCAN_CHAINS := 4
TOP_SCAN_FIRST := 32
TOP_FLOORPLAN_SETTINGS := TAPCELL=$(TOP_TAPCELL) STATION_SOUTH=$(TOP_STATION_SOUTH) \
  STATION_NORTH=$(TOP_STATION_NORTH) INGRESS=$(TOP_INGRESS) EAST=$(TOP_EAST) \
  RESET_SYNC=$(TOP_RESET_SYNC) RESET_NETS=$(TOP_RESET_NETS) MERGE=$(TOP_MERGE) \
  MERGE_DENSITY=$(TOP_MERGE_DENSITY) TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) INPUT_BUFFER_ROWS=$(TOP_INPUT_BUFFER_ROWS) \
  LINK_SPACING=$(TOP_LINK_SPACING) LINK_DRIVERS=$(TOP_LINK_DRIVERS) TIE_CELLS=$(TOP_TIE_CELLS) \
  TIE_SEPARATION=$(TOP_TIE_SEPARATION)
TOP_PLACE_SETTINGS := DENSITY=$(TOP_PLACE_DENSITY) CHAINS=$(TOP_SCAN_CHAINS) \
  SCAN_FIRST=$(TOP_SCAN_FIRST)

# Clock tree and repair. The top's tree runs in LVT like its flops.
#
# Trunk (cts.tcl): BUFx12f repeaters at most 120 um apart, on wires of double
# width and spacing; taps of at most 400 clock sinks within 100 um, each with
# a tree of its own below it. The slice's insertion delay comes from its
# Liberty view. The placeholder has none, so the setting (min,max in ps) is
# built into its layout view and stands in where a view gives none: the
# slice's budget at SS (250 ps with its 40 ps of skew), and at FF the ratio of
# slice-r2's tree (119 to 190 ps against 178 to 260 ps).
TOP_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CLOCK_ROOT := BUFx12f_ASAP7_75t_L
TOP_CLOCK_GATE := ICGx4_ASAP7_75t_L
TOP_GATE_SINKS := 30
TOP_GATE_SPAN := 50
TOP_TRUNK_BUFFER_CLOCK := BUFx12f_ASAP7_75t_L
TOP_TRUNK_SPACING := 120
TOP_TAP_SINKS := 400
TOP_TAP_SPAN := 100
TOP_CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
TOP_SLICE_INSERTION := 210,250
TOP_SLICE_INSERTION_FAST := 145,175
TOP_HOLD_MARGIN := 10
# Clock wires in placement's estimate (kohm/um, fF/um): M5 at the trunk's
# double width, half the platform's M5 resistance (0.0193) at its
# capacitance. The trunk, the only long clock wires, routes at double width
# (cts.tcl); estimated at M5's single width, its stages took 46 to 78 ps for
# 113 to 120 um, the farthest taps set the tree's due time at 576.8 ps, and
# every nearer tap carried up to 13 delay buffers to meet it (top-r34).
TOP_CLOCK_WIRE_RC := 0.00965,0.1716
TOP_CTS_SETTINGS := CLOCK_WIRE_RC=$(TOP_CLOCK_WIRE_RC) CLOCK_ROOT=$(TOP_CLOCK_ROOT) CLOCK_GATE=$(TOP_CLOCK_GATE) \
  GATE_SINKS=$(TOP_GATE_SINKS) GATE_SPAN=$(TOP_GATE_SPAN) TRUNK_BUFFER_CLOCK=$(TOP_TRUNK_BUFFER_CLOCK) \
  TRUNK_SPACING=$(TOP_TRUNK_SPACING) TAP_SINKS=$(TOP_TAP_SINKS) TAP_SPAN=$(TOP_TAP_SPAN) \
  CLOCK_DELAY_BUFFER=$(TOP_CLOCK_DELAY_BUFFER) SLICE_INSERTION=$(TOP_SLICE_INSERTION) \
  SLICE_INSERTION_FAST=$(TOP_SLICE_INSERTION_FAST)
# One bin of clock arrival for the whole top (scan_order.tcl): with the trunk
# its registers lie within 50 ps, and 10 ps bins zigzagged each chain north
# and south five times and ended chain 34 in the north strip, 400 um from its
# port (setup -144.6 ps at SS on top-r27b).
TOP_SCAN_BIN := 1e-9
# Electrical repair keeps this share (%) of the slew and capacitance limits
# free for routing.
TOP_SLEW_MARGIN := 25
TOP_CAP_MARGIN := 20
# A signal that repair routes over a slice gets a buffer at the slice's edge,
# which drives the wire across the slice alone: a BUFx2 there drove 488 ps of
# slew into the cold reset's path (top-r32).
TOP_CROSSING_BUFFER := BUFx12f_ASAP7_75t_L
TOP_REPAIR_SETTINGS := CLOCK_WIRE_RC=$(TOP_CLOCK_WIRE_RC) HOLD_MARGIN=$(TOP_HOLD_MARGIN) SCAN_BIN=$(TOP_SCAN_BIN) SLEW_MARGIN=$(TOP_SLEW_MARGIN) \
  CAP_MARGIN=$(TOP_CAP_MARGIN) CROSSING_BUFFER=$(TOP_CROSSING_BUFFER)

# Routing on M2 to M7, with M8 and M9 for power
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7
# Capacity held back from the global router, by layers. M4 to M7 carry 1% to
# 13% of their capacity and M2 and M3 most of the local wiring, where detailed
# routing makes most of its markers. With 0.25 on every layer, top-r25's global
# route (right slice obstructions) left 261 overflow after ten extra passes,
# 207 of it in routing cells of capacity 0 inside the slices: result nets from
# the slices' inner edges, short of room in the strip between the two rows of
# slices, ran on M7 over a slice and stepped onto the slice's obstructed M6
# beside the channel. With 0.10 on M4 to M7 the same route leaves none
# (scratch session on top-r25's routing view, without pin access).
TOP_LAYER_ADJUSTMENT := M2-M3:0.25,M4-M7:0.10
# Fill before detailed routing, widest first, in both flavours: the filler
# placement fills a gap beside a cell with fill of its implant, and stops on
# an RVT neighbour with LVT fill alone (DPL-0050 on top-r23, whose repair
# and hold cells are 63% RVT).
TOP_FILL_CELLS := $(foreach vt,L R,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# FastRoute's extra passes: ten took the first pass from 2,390 to 108 in about
# 15 minutes (top-r23), and later ones take four minutes each and leave
# overflow in routing cells without capacity at the slice edges.
TOP_ROUTE_ITERATIONS := 10
# Setup margin of the repair on the global route's parasitics
TOP_ROUTE_SETUP_MARGIN := 10
# Slew limit of the requirements (0.32 ns) on every pin, the slices' inputs
# too, from the global route on. The cells' libraries carry it as their
# default, but the slice's Liberty view sets none on its inputs, so repair
# did not see 33 slice inputs at 344 to 807 ps on top-r37's global route
# (scan_in, rst_n, cfg_rst_n and res_ready nets).
TOP_MAX_TRANSITION := 320
TOP_ROUTE_SETTINGS := SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
  ROUTE_SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) MAX_TRANSITION=$(TOP_MAX_TRANSITION)

# Detailed routing: its first two iterations took two hours at eight threads on
# top-r23 (53 and 67 minutes); twelve threads need about 30 GB of the 47 GB, and
# the stage runs alone. It ends after a fixed number of iterations and writes
# its database with any markers left, since top-r23's levelled off between 74
# and 100 markers from iteration 10 and was stopped in iteration 21 of 64
# with no database. The markers of each iteration go to their own report.
TOP_DETAIL_ROUTE_THREADS := 12
TOP_DETAIL_ROUTE_END_ITERATION := 12
TOP_DETAIL_ROUTE_SETTINGS := DR_THREADS=$(TOP_DETAIL_ROUTE_THREADS) DR_END_ITERATION=$(TOP_DETAIL_ROUTE_END_ITERATION)

# Liberty of every corner, the slice's and the PLL's views included
top_slice_lib = $(subst _ss_,_$(shell echo $(1) | tr A-Z a-z)_,$(subst _SS.lib,_$(1).lib,$(TOP_SLICE_PNR_LIB)))
top_libs = $(call corner_libs,$(TOP_PNR_VT),$(1)) $(call top_slice_lib,$(1)) \
  views/tmc_pll_$(shell echo $(1) | tr A-Z a-z).lib $(SRAM_LIB)

# Environment of our own stages
TOP_COMMON := flow/common
TOP_ENV := DESIGN=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=$(TOP_COMMON) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(call cell_lefs,$(TOP_PNR_VT))" \
  MACRO_LEFS="$(TOP_SLICE_LEF) $(TOP_PLL_LEF) $(SRAM_LEF)" \
  CORNERS=slow SLOW_LIBS="$(call corner_libs,$(TOP_PNR_VT),SS) $(TOP_SLICE_PNR_LIB) $(TOP_PLL_LIB) $(SRAM_LIB)" \
  SDC=$(TOP_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)" REPORTS=$(TOP_BUILD)/reports \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TOP_CLOCK_BUFFERS="$(TOP_CLOCK_BUFFERS)" \
  TOP_FILL_CELLS="$(TOP_FILL_CELLS)" \
  $(foreach v,$(TOP_FLOORPLAN_SETTINGS) $(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS) \
    $(TOP_REPAIR_SETTINGS) $(TOP_ROUTE_SETTINGS),TOP_$(v))
TOP_COMMON_TCL := $(TOP_COMMON)/util.tcl $(TOP_FLOW)/checks.tcl
TOP_THREADS ?= 8
TOP_PNR_SETTINGS := VT=$(TOP_PNR_VT) THREADS=$(TOP_THREADS)

# Runs one stage: INPUT is the first prerequisite of the stamp, OUTPUT the target.
# The third argument names the corners that a stage times.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ENV) $(if $(3),CORNERS="$(3)" FAST_LIBS="$(call top_libs,FF)" TYPICAL_LIBS="$(call top_libs,TT)") \
	  INPUT=$(1) OUTPUT=$@ openroad -exit -no_splash -no_init -threads $(or $(4),$(TOP_THREADS)) \
	  -log $(TOP_BUILD)/logs/$(notdir $(basename $@)).log $(2)
endef

.PHONY: top-first-pass top top-synth top-floorplan top-pdn top-ir-estimate top-scan top-place top-cts top-route top-final top-gds top-signoff \
  top-check top-check-bad top-early top-image top-image-routed top-congestion
ALL_TARGETS += top top-check top-image
CI_TARGETS += top-check-bad
SIGNOFF_CONFIGS += signoff/tmc.toml

top: $(TOP_BUILD)/6_final.gds
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-ir-estimate: $(TOP_BUILD)/reports/2_pdn_ir.txt $(TOP_BUILD)/reports/2_pdn_ir_straps.txt
top-scan: $(TOP_BUILD)/3_scan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_hold.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# Placeholder slice abstract, never a hand-off view
# Its pins and obstructions follow the slice floorplan and abstract, so that the
# top's routing sees the same pin rows.
TOP_PLACEHOLDER_SETTINGS := --width $(TOP_PLACEHOLDER_WIDTH) --height $(TOP_PLACEHOLDER_HEIGHT) \
  --sram-lef $(SRAM_LEF) --halo $(SLICE_MACRO_HALO) --margin $(SLICE_CORE_MARGIN) --pin-pitch $(SLICE_PIN_PITCH)

$(TOP_STAMPS)/placeholder.hash: FORCE
	@$(HASH) $@ "$(TOP_PLACEHOLDER_SETTINGS)" $(TOP_FLOW)/slice_placeholder.py doc/interface.rst $(SRAM_LEF)

$(TOP_PLACEHOLDER)/tmc_slice.lef $(TOP_PLACEHOLDER)/tmc_slice_ss.lib &: $(TOP_STAMPS)/placeholder.hash
	python3 $(TOP_FLOW)/slice_placeholder.py --out $(TOP_PLACEHOLDER) $(TOP_PLACEHOLDER_SETTINGS)

comma := ,
$(TOP_PLACEHOLDER)/tmc_slice_ss_latency.lib: $(TOP_PLACEHOLDER)/tmc_slice_ss.lib $(TOP_FLOW)/slice_view_latency.tcl
	tclsh $(TOP_FLOW)/slice_view_latency.tcl $< $@ $(subst $(comma), ,$(TOP_SLICE_INSERTION))

$(TOP_PLACEHOLDER)/tmc_slice_ff_latency.lib: $(TOP_PLACEHOLDER)/tmc_slice_ss.lib $(TOP_FLOW)/slice_view_latency.tcl
	tclsh $(TOP_FLOW)/slice_view_latency.tcl $(TOP_PLACEHOLDER)/tmc_slice_ff.lib $@ $(subst $(comma), ,$(TOP_SLICE_INSERTION_FAST))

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
	  ASAP7_USE_VT="$(TOP_SYNTH_VT)" DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(TOP_THREADS) \
	  do-yosys-canonicalize do-yosys
	cp $(TOP_ORFS)/logs/asap7/$(TOP)/base/1_2_yosys.log $(TOP_BUILD)/logs/1_synth.log
	cp $(TOP_ORFS)/reports/asap7/$(TOP)/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan: die, slices, PLL, keep-outs, pins, station regions, taps
$(TOP_STAMPS)/floorplan.hash: $(TOP_BUILD)/1_synth.v $(TOP_SDC) $(TOP_PNR_VIEWS) $(call top_slice_lib,FF) FORCE
	@$(HASH) $@ "$(TOP_FLOORPLAN_SETTINGS) $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/1_synth.v \
	  $(TOP_SDC) $(TOP_PNR_VIEWS) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/floorplan_drivers.tcl $(TOP_COMMON_TCL)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	$(call top_stage,$(TOP_BUILD)/1_synth.v,$(TOP_FLOW)/floorplan.tcl)

# Power grid and bumps
$(TOP_STAMPS)/pdn.hash: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(HASH) $@ "$(TOP_PNR_SETTINGS)" $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) \
	  $(TOP_FLOW)/pdn.tcl $(TOP_COMMON_TCL)

$(TOP_BUILD)/2_pdn.odb: $(TOP_STAMPS)/pdn.hash
	$(call top_stage,$(TOP_BUILD)/2_floorplan.odb,$(TOP_FLOW)/pdn.tcl)

# Static IR estimate of the grid before placement, fed from the bumps, with each
# slice's current at the middle of its straps as sign-off draws it, and along them
$(TOP_BUILD)/reports/2_pdn_ir.txt: $(TOP_BUILD)/2_pdn.odb $(TOP_FLOW)/ir_estimate.tcl
	$(call top_stage,$<,$(TOP_FLOW)/ir_estimate.tcl,,4)

$(TOP_BUILD)/reports/2_pdn_ir_straps.txt: export TOP_SLICE_LOAD := straps
$(TOP_BUILD)/reports/2_pdn_ir_straps.txt: $(TOP_BUILD)/2_pdn.odb $(TOP_FLOW)/ir_estimate.tcl
	$(call top_stage,$<,$(TOP_FLOW)/ir_estimate.tcl,,4)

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

# Clock tree, timed at the slow corner alone: in a two-corner session the
# forwarded clocks took part of the fast corner's latency, and their balance
# against the port registers came out 120 ps late at SS (top-r19b)
TOP_STAGE_TCL := $(TOP_COMMON_TCL) flow/common/reports.tcl $(TOP_FLOW)/clock_report.tcl \
  $(TOP_FLOW)/slice_crossings.tcl $(TOP_FLOW)/clock_trunk.tcl

$(TOP_STAMPS)/cts.hash: $(TOP_BUILD)/3_place.odb FORCE
	@$(HASH) $@ "$(TOP_CTS_SETTINGS) $(TOP_CLOCK_BUFFERS) $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/3_place.odb \
	  $(TOP_SDC) $(TOP_PNR_VIEWS) $(TOP_FLOW)/cts.tcl flow/common/clock_tree.tcl flow/common/placement.tcl \
	  $(TOP_STAGE_TCL)

$(TOP_BUILD)/4_cts.odb: $(TOP_STAMPS)/cts.hash
	$(call top_stage,$(TOP_BUILD)/3_place.odb,$(TOP_FLOW)/cts.tcl,slow)

# Setup repair on the built tree at the slow corner
$(TOP_STAMPS)/repair.hash: $(TOP_BUILD)/4_cts.odb FORCE
	@$(HASH) $@ "$(TOP_REPAIR_SETTINGS) $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/4_cts.odb $(TOP_SDC) \
	  $(TOP_PNR_VIEWS) $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/scan_order.tcl flow/common/scan_stitch.tcl $(TOP_STAGE_TCL)

$(TOP_BUILD)/4_repair.odb: $(TOP_STAMPS)/repair.hash
	$(call top_stage,$(TOP_BUILD)/4_cts.odb,$(TOP_FLOW)/repair.tcl,slow)

# Hold repair one corner a session, the fast corner first; a hold buffer
# only adds delay, so the slow corner's pass keeps the fast one's repairs.
$(TOP_STAMPS)/hold_fast.hash: $(TOP_BUILD)/4_repair.odb FORCE
	@$(HASH) $@ "$(TOP_REPAIR_SETTINGS) $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/4_repair.odb $(TOP_SDC) \
	  $(TOP_PNR_VIEWS) $(TOP_FLOW)/hold.tcl $(TOP_STAGE_TCL)

$(TOP_BUILD)/4_hold_fast.odb: $(TOP_STAMPS)/hold_fast.hash
	$(call top_stage,$(TOP_BUILD)/4_repair.odb,$(TOP_FLOW)/hold.tcl,fast)

$(TOP_STAMPS)/hold.hash: $(TOP_BUILD)/4_hold_fast.odb FORCE
	@$(HASH) $@ "$(TOP_REPAIR_SETTINGS) $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/4_hold_fast.odb $(TOP_SDC) \
	  $(TOP_PNR_VIEWS) $(TOP_FLOW)/hold.tcl $(TOP_STAGE_TCL)

$(TOP_BUILD)/4_hold.odb: $(TOP_STAMPS)/hold.hash
	$(call top_stage,$(TOP_BUILD)/4_hold_fast.odb,$(TOP_FLOW)/hold.tcl,slow)

# Global route
$(TOP_STAMPS)/global_route.hash: $(TOP_BUILD)/4_hold.odb FORCE
	@$(HASH) $@ "$(TOP_ROUTE_SETTINGS) CROSSING_BUFFER=$(TOP_CROSSING_BUFFER) SLEW_MARGIN=$(TOP_SLEW_MARGIN) \
	  CAP_MARGIN=$(TOP_CAP_MARGIN) $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/4_hold.odb $(TOP_SDC) \
	  $(TOP_PNR_VIEWS) $(TOP_FLOW)/global_route.tcl $(TOP_STAGE_TCL)

$(TOP_BUILD)/5_global_route.odb: $(TOP_STAMPS)/global_route.hash
	$(call top_stage,$(TOP_BUILD)/4_hold.odb,$(TOP_FLOW)/global_route.tcl,slow)

# Detailed route
$(TOP_STAMPS)/route.hash: $(TOP_BUILD)/5_global_route.odb FORCE
	@$(HASH) $@ "$(TOP_ROUTE_SETTINGS) $(TOP_DETAIL_ROUTE_SETTINGS) $(TOP_FILL_CELLS) $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/5_global_route.odb \
	  $(TOP_SDC) $(TOP_FLOW)/route.tcl $(TOP_STAGE_TCL)

$(TOP_BUILD)/5_route.odb: export TOP_DR_END_ITERATION := $(TOP_DETAIL_ROUTE_END_ITERATION)
$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/route.hash
	$(call top_stage,$(TOP_BUILD)/5_global_route.odb,$(TOP_FLOW)/route.tcl,slow fast,$(TOP_DETAIL_ROUTE_THREADS))

# Routing ECO: the nets on the markers that detailed routing left are routed
# again on the routed database (route_eco.tcl)
TOP_DETAIL_ROUTE_ECO_END_ITERATION := 10
$(TOP_STAMPS)/route_eco.hash: $(TOP_BUILD)/5_route.odb FORCE
	@$(HASH) $@ "$(TOP_ROUTE_SETTINGS) $(TOP_DETAIL_ROUTE_SETTINGS) ECO_END_ITERATION=$(TOP_DETAIL_ROUTE_ECO_END_ITERATION) \
	  $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/reports/5_route_drc.rpt $(TOP_SDC) \
	  $(TOP_FLOW)/route_eco.tcl $(TOP_STAGE_TCL)

$(TOP_BUILD)/5_route_eco.odb: export TOP_DR_ECO_END_ITERATION := $(TOP_DETAIL_ROUTE_ECO_END_ITERATION)
$(TOP_BUILD)/5_route_eco.odb: $(TOP_STAMPS)/route_eco.hash
	$(call top_stage,$(TOP_BUILD)/5_route.odb,$(TOP_FLOW)/route_eco.tcl,slow fast,$(TOP_DETAIL_ROUTE_THREADS))

# Electrical repair after routing: parasitics extracted from the routed
# database in a session of its own (route_extract.tcl), then one incremental
# round of repair_design at both corners that routes again only the nets it
# changed (route_repair.tcl)
TOP_ROUTE_SPEF := $(TOP_BUILD)/route_repair/5_route
$(TOP_STAMPS)/route_repair.hash: $(TOP_BUILD)/5_route_eco.odb FORCE
	@$(HASH) $@ "$(TOP_ROUTE_SETTINGS) $(TOP_REPAIR_SETTINGS) $(TOP_FILL_CELLS) ECO_END_ITERATION=$(TOP_DETAIL_ROUTE_ECO_END_ITERATION) \
	  $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/5_route_eco.odb $(TOP_SDC) $(TOP_PNR_VIEWS) \
	  $(TOP_FLOW)/route_extract.tcl $(TOP_FLOW)/route_repair.tcl $(TOP_STAGE_TCL)

$(TOP_BUILD)/5_route_repair.odb: export TOP_DR_ECO_END_ITERATION := $(TOP_DETAIL_ROUTE_ECO_END_ITERATION)
$(TOP_BUILD)/5_route_repair.odb: export SPEF_PREFIX := $(TOP_ROUTE_SPEF)
$(TOP_BUILD)/5_route_repair.odb: $(TOP_STAMPS)/route_repair.hash
	@mkdir -p $(dir $(TOP_ROUTE_SPEF))
	$(TOP_ENV) INPUT=$(TOP_BUILD)/5_route_eco.odb openroad -exit -no_splash -no_init \
	  -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/5_route_extract.log $(TOP_FLOW)/route_extract.tcl
	$(call top_stage,$(TOP_BUILD)/5_route_eco.odb,$(TOP_FLOW)/route_repair.tcl,slow fast,$(TOP_DETAIL_ROUTE_THREADS))

# Fill, final database, netlist, parasitics and timing
TOP_FINAL := $(addprefix $(TOP_BUILD)/6_final,.def .v _SS.spef _FF.spef)

$(TOP_STAMPS)/final.hash: $(TOP_BUILD)/5_route_repair.odb FORCE
	@$(HASH) $@ "$(TOP_FILL_CELLS) $(TOP_PNR_SETTINGS)" $(TOP_BUILD)/5_route_repair.odb $(TOP_SDC) $(TOP_PNR_VIEWS) \
	  $(TOP_FLOW)/final.tcl flow/common/netlist.tcl $(TOP_STAGE_TCL)

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/final.hash
	$(call top_stage,$(TOP_BUILD)/5_route_repair.odb,$(TOP_FLOW)/final.tcl,slow fast)

# The final stage writes these beside its database. The empty recipe makes
# make read their new dates, so that the GDS and views follow a rerun.
$(TOP_FINAL): $(TOP_BUILD)/6_final.odb
	@:

# GDS with the slice's layout merged in. The PLL and the SRAMs have no layout,
# so their cells stay empty.
TOP_GDS_CELLS := $(foreach vt,$(TOP_PNR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) \
  $(SLICE_BUILD)/6_final.gds

$(TOP_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(call cell_lefs,$(TOP_PNR_VT)) $(TOP_SLICE_LEF) $(TOP_PLL_LEF) $(SRAM_LEF) \
	  --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(SLICE_BUILD)/6_final.gds
	GDS_ALLOW_EMPTY='(fakeregfile_64x64|tmc_pll)$$' klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$< -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/6_gds.log

top-signoff: $(TOP_BUILD)/6_final.gds
	signoff run signoff/tmc.toml --out $(BUILD)/signoff/$(TOP)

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
	for item in channel orientation "slice pin clearance" "slice pin tracks" pll_center pll_keepout pll_routing pin_side routing_layers vdda; do \
	  grep -q "^MISS $$item" $(TOP_BUILD)/reports/check_top_floorplan_bad.txt \
	    || { echo "check_top_floorplan missed the $$item fault"; exit 1; }; done

top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/tmc.toml --early $<

top-image: $(TOP_BUILD)/tmc_placed.png

# Congestion picture and report of a first global route, for diagnosis
top-congestion: $(TOP_BUILD)/4_repair.odb $(TOP_FLOW)/congestion_image.tcl
	$(TOP_ENV) CORNERS="slow fast" FAST_LIBS="$(call top_libs,FF)" TYPICAL_LIBS="$(call top_libs,TT)" \
	  INPUT=$< OUTPUT=$(abspath $(TOP_BUILD)/tmc_congestion.png) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash -no_init -threads $(TOP_THREADS) \
	  -log $(TOP_BUILD)/logs/congestion.log $(TOP_FLOW)/congestion_image.tcl

top-image-routed: $(TOP_BUILD)/tmc_routed.png

$(TOP_BUILD)/tmc_routed.png: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/image_routed.tcl
	$(TOP_ENV) INPUT=$< OUTPUT=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/image_routed.tcl

$(TOP_BUILD)/tmc_placed.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/image.tcl
	$(TOP_ENV) INPUT=$< OUTPUT=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl

# FastRoute's first pass alone on the repaired top, with the settings of the
# global-route stage, and the nets that it draws over routing cells without
# capacity. TOP_TRIAL names a script that changes the database in that
# session only (for example flow/top/slice_crossings.tcl), to judge a change
# before the flow's global route. Nothing is written back.
TOP_TRIAL ?=
top_first_pass_report = $(TOP_BUILD)/reports/5_first_pass$(if $(TOP_TRIAL),_$(basename $(notdir $(TOP_TRIAL)))).rpt

top-first-pass: $(TOP_BUILD)/4_hold.odb $(TOP_FLOW)/first_pass.tcl $(TOP_FLOW)/first_pass_nets.py
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ENV) TRIAL=$(TOP_TRIAL) INPUT=$< REPORT=$(top_first_pass_report) \
	  openroad -exit -no_splash -no_init -threads $(TOP_THREADS) \
	  -log $(basename $(subst /reports/,/logs/,$(top_first_pass_report))).log $(TOP_FLOW)/first_pass.tcl
	python3 $(TOP_FLOW)/first_pass_nets.py $(top_first_pass_report) 15
