# Our own checks of what the sign-off command does not measure

CHECKS_BUILD := $(BUILD)/checks
CLEAN_DIRS += $(CHECKS_BUILD)
CI_TARGETS += checks-bad

# Placed databases for the estimated flat timing, final ones for the rest
CHECK_SLICE_DB ?= $(BUILD)/tmc_slice/3_place.odb
CHECK_TOP_DB ?= $(BUILD)/tmc/3_place.odb
CHECK_SLICE_FINAL ?= $(BUILD)/tmc_slice/6_final.odb
CHECK_TOP_FINAL ?= $(BUILD)/tmc/6_final.odb

# Sign-off runs whose reports give the IR drop of each level
CHECK_REPORTS ?= $(BUILD)/signoff

.PHONY: checks checks-bad scan-shift-sim scan-shift-sim-bad reset-sim reset-sim-bad \
  flat-timing flat-timing-estimate flat-timing-bad check-targets check-targets-bad \
  check-wells check-wells-bad check-nested-blackbox check-nested-blackbox-bad

checks: scan-shift-sim reset-sim flat-timing check-targets check-wells check-nested-blackbox

checks-bad: scan-shift-sim-bad reset-sim-bad flat-timing-bad check-targets-bad check-wells-bad check-nested-blackbox-bad

# Scan shift simulation on the routed netlists. The top runs in Verilator
# because Icarus needs most of an hour for its chains.
scan-shift-sim:
	@mkdir -p $(CHECKS_BUILD)
	status=0; \
	python3 scripts/scan_shift_sim.py slice $(CHECK_SLICE_FINAL) --out $(CHECKS_BUILD)/scan \
	  | tee $(CHECKS_BUILD)/scan_shift_slice.txt || status=1; \
	python3 scripts/scan_shift_sim.py top $(CHECK_TOP_FINAL) --slice $(CHECK_SLICE_FINAL) --out $(CHECKS_BUILD)/scan \
	  --simulator verilator --jobs $(THREADS) | tee $(CHECKS_BUILD)/scan_shift_top.txt || status=1; \
	exit $$status

# A slice netlist with one flop that never shifts and one chain cut short
scan-shift-sim-bad:
	@mkdir -p $(CHECKS_BUILD)
	if python3 scripts/scan_shift_sim.py slice tests/cases/scan_chain_faults.v --out $(CHECKS_BUILD)/bad \
	  > $(CHECKS_BUILD)/scan_shift_bad.txt; then \
	  echo "scan_shift_sim passed a netlist with broken chains"; exit 1; fi
	cat $(CHECKS_BUILD)/scan_shift_bad.txt
	grep -q '^MISS shift: scan_in\[1\]' $(CHECKS_BUILD)/scan_shift_bad.txt
	grep -q '^MISS netlist: scan_out\[2\]' $(CHECKS_BUILD)/scan_shift_bad.txt
	grep -q '^PASS shift: scan_in\[0\]' $(CHECKS_BUILD)/scan_shift_bad.txt
	if python3 scripts/scan_shift_sim.py slice tests/cases/scan_chain_faults.v --out $(CHECKS_BUILD)/bad_verilator \
	  --simulator verilator > $(CHECKS_BUILD)/scan_shift_bad_verilator.txt; then \
	  echo "scan_shift_sim passed a netlist with broken chains in Verilator"; exit 1; fi
	cat $(CHECKS_BUILD)/scan_shift_bad_verilator.txt
	grep -q '^MISS shift: scan_in\[1\]' $(CHECKS_BUILD)/scan_shift_bad_verilator.txt
	grep -q '^PASS shift: scan_in\[0\]' $(CHECKS_BUILD)/scan_shift_bad_verilator.txt

# Four-state reset simulation of the slice RTL and the top netlist
reset-sim: top-synth slice-synth
	status=0; \
	scripts/reset_sim.sh slice $(CHECKS_BUILD)/reset || status=1; \
	scripts/reset_sim.sh top $(CHECKS_BUILD)/reset $(TOP_BUILD)/1_synth.v $(SLICE_BUILD)/1_synth.v || status=1; \
	exit $$status

# A slice whose result valid flop has no reset, and a top netlist whose
# cand_first flop has none
reset-sim-bad:
	@mkdir -p $(CHECKS_BUILD)
	if scripts/reset_sim.sh slice $(CHECKS_BUILD)/bad tests/cases/reset_unknown_slice.sv \
	  > $(CHECKS_BUILD)/reset_sim_bad.txt; then \
	  echo "reset_sim passed a slice with an unknown output"; exit 1; fi
	cat $(CHECKS_BUILD)/reset_sim_bad.txt
	grep -q '^MISS res_valid' $(CHECKS_BUILD)/reset_sim_bad.txt
	grep -q '^PASS res_end' $(CHECKS_BUILD)/reset_sim_bad.txt
	if scripts/reset_sim.sh top $(CHECKS_BUILD)/bad tests/cases/reset_unknown_top.v \
	  > $(CHECKS_BUILD)/reset_sim_top_bad.txt; then \
	  echo "reset_sim passed a top netlist with an unknown output"; exit 1; fi
	cat $(CHECKS_BUILD)/reset_sim_top_bad.txt
	grep -q '^MISS cand_first' $(CHECKS_BUILD)/reset_sim_top_bad.txt
	grep -q '^PASS cand_valid' $(CHECKS_BUILD)/reset_sim_top_bad.txt
	grep -q '^PASS u_slice_7.res_valid' $(CHECKS_BUILD)/reset_sim_top_bad.txt

# Flat timing across both levels
flat-timing:
	@mkdir -p $(CHECKS_BUILD)
	tclsh scripts/flat_timing.tcl --out $(CHECKS_BUILD)/flat_timing | tee $(CHECKS_BUILD)/flat_timing.txt

flat-timing-estimate:
	@mkdir -p $(CHECKS_BUILD)
	FLAT_TMC_DB=$(CHECK_TOP_DB) FLAT_TMC_SLICE_DB=$(CHECK_SLICE_DB) \
	  tclsh scripts/flat_timing.tcl --estimate --out $(CHECKS_BUILD)/flat_timing_estimate \
	  | tee $(CHECKS_BUILD)/flat_timing_estimate.txt

# Two levels in miniature whose clock reaches one register through ten
# buffers, whose test clock reaches none, and whose SPEF leaves most nets out
FLAT_FAULTS := tests/cases/flat_timing_faults
flat-timing-bad:
	@mkdir -p $(CHECKS_BUILD)
	if FLAT_TMC_NETLIST=$(FLAT_FAULTS)/tmc.v FLAT_TMC_SPEF=$(FLAT_FAULTS)/tmc.spef \
	  FLAT_TMC_SLICE_NETLIST=$(FLAT_FAULTS)/tmc_slice.v FLAT_TMC_SLICE_SPEF=$(FLAT_FAULTS)/tmc_slice.spef \
	  FLAT_TMC_SLICE_LEF=$(FLAT_FAULTS)/tmc_slice.lef \
	  tclsh scripts/flat_timing.tcl --out $(CHECKS_BUILD)/bad/flat_timing > $(CHECKS_BUILD)/flat_timing_bad.txt; then \
	  echo "flat_timing passed a design with a hold violation and skew"; exit 1; fi
	cat $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^MISS hold: func ff' $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^MISS skew: func ss, 232' $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^MISS clocks: shift ss' $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^PASS latency: func ss, 0 clock pins' $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^PASS latency: func ss, 10 clock pins from u_pll/clk_out' $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^MISS latency: shift ss, 10 clock pins without a clk_test arrival' $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^MISS parasitics: func ss, 8 slice instances, 22 driven nets' $(CHECKS_BUILD)/flat_timing_bad.txt
	! grep -q '^MISS session' $(CHECKS_BUILD)/flat_timing_bad.txt

# Targets the sign-off command does not measure
check-targets:
	@mkdir -p $(CHECKS_BUILD)
	$(OPENROAD_PYTHON) scripts/check_targets.py --slice $(CHECK_SLICE_FINAL) --top $(CHECK_TOP_FINAL) \
	  --reports $(CHECK_REPORTS) | tee $(CHECKS_BUILD)/check_targets.txt

# A slice too full, mostly SLVT and routed on M7, a top with VDDA on VDD and a
# signal on M8, drops that add up to 2.4% on VDD, and a slice run that could
# not measure VSS
check-targets-bad:
	@mkdir -p $(CHECKS_BUILD)
	if $(OPENROAD_PYTHON) scripts/check_targets.py --slice tests/cases/targets_faults_slice.def \
	  --top tests/cases/targets_faults_top.def --reports tests/cases/targets_faults_reports \
	  --lef $(TECH_LEF) $(call cell_lefs,RVT SLVT) > $(CHECKS_BUILD)/check_targets_bad.txt; then \
	  echo "check_targets passed a design with known faults"; exit 1; fi
	grep -E '^(PASS|MISS)' $(CHECKS_BUILD)/check_targets_bad.txt
	for item in 'utilization: slice' 'routing_layers: slice' 'routing_layers: top' 'vdda: 1 VDDA shapes' \
	  'slvt: slice' 'ir_drop: VDD: slice 0.9% + top 1.5%' 'ir_drop: VSS: not measured'; do \
	  grep -q "^MISS $$item" $(CHECKS_BUILD)/check_targets_bad.txt \
	    || { echo "check_targets missed the fault $$item"; exit 1; }; done
	grep -q '^PASS ir_drop: VDDA: slice 0% + top 0.4%' $(CHECKS_BUILD)/check_targets_bad.txt

# Well taps, read flat through both levels and every orientation. It stands in
# for the sign-off wells item at the top, which finds untapped wells inside the
# mirrored slices that the same check passes in the slice's own layout.
CHECK_SLICE_GDS ?= $(BUILD)/tmc_slice/6_final.gds
CHECK_TOP_GDS ?= $(BUILD)/tmc/6_final.gds
check-wells:
	@mkdir -p $(CHECKS_BUILD)
	status=0; \
	$(PYTHON_EXE) scripts/check_wells.py $(CHECK_SLICE_GDS) | tee $(CHECKS_BUILD)/check_wells.txt || status=1; \
	$(PYTHON_EXE) scripts/check_wells.py $(CHECK_TOP_GDS) | tee -a $(CHECKS_BUILD)/check_wells.txt || status=1; \
	exit $$status

# A block with an untapped row, placed as drawn and mirrored, under a top
# with an untapped row of its own: three misses, and none from the mirror
check-wells-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(PYTHON_EXE) tests/cases/wells_faults.py $(CHECKS_BUILD)/bad/wells_faults.gds
	if $(PYTHON_EXE) scripts/check_wells.py $(CHECKS_BUILD)/bad/wells_faults.gds > $(CHECKS_BUILD)/check_wells_bad.txt; then \
	  echo "check_wells passed a layout with untapped wells"; exit 1; fi
	cat $(CHECKS_BUILD)/check_wells_bad.txt
	grep -q '^MISS wells: 3 of 5 n-wells' $(CHECKS_BUILD)/check_wells_bad.txt

# The top's M4.W.3 markers against the register files nested in the slices,
# which the top's DRC reads as empty cells without their LEF pins. It reads
# the marker list of the top's sign-off run.
CHECK_TOP_DRC ?= $(CHECK_REPORTS)/tmc/drc/violations.txt
NESTED_ARGS = --rule M4.W.3 --slice tmc_slice --blackbox fakeregfile_64x64 --blackbox-size 8.36 28.0
check-nested-blackbox:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_nested_blackbox_markers.py $(NESTED_ARGS) --markers $(CHECK_TOP_DRC) \
	  --top-def $(TOP_BUILD)/6_final.def --slice-def $(SLICE_BUILD)/6_final.def \
	  | tee $(CHECKS_BUILD)/check_nested_blackbox.txt; exit $${PIPESTATUS[0]}

# Three markers, one of them off the register files, one on a mirrored slice
NESTED_FAULTS := tests/cases/nested_blackbox_faults
check-nested-blackbox-bad:
	@mkdir -p $(CHECKS_BUILD)
	if python3 scripts/check_nested_blackbox_markers.py $(NESTED_ARGS) --markers $(NESTED_FAULTS)/markers.txt \
	  --top-def $(NESTED_FAULTS)/top.def --slice-def $(NESTED_FAULTS)/slice.def > $(CHECKS_BUILD)/check_nested_blackbox_bad.txt; then \
	  echo "check_nested_blackbox_markers passed a marker off the register files"; exit 1; fi
	cat $(CHECKS_BUILD)/check_nested_blackbox_bad.txt
	grep -q '^MISS M4.W.3: 1 of 3 markers' $(CHECKS_BUILD)/check_nested_blackbox_bad.txt
	grep -q '12.000,160.048' $(CHECKS_BUILD)/check_nested_blackbox_bad.txt
