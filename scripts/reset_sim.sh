#!/usr/bin/env bash
# Four-state reset simulation in Icarus, which must leave no control output
# unknown. The slice runs as RTL, the top as its synthesized netlist because
# Icarus cannot read the top's RTL.
#
# usage: scripts/reset_sim.sh slice [OUT_DIR] [RTL_FILE...]
#        scripts/reset_sim.sh top [OUT_DIR] [NETLIST...]
# RTL files default to the slice's own of design.json, netlists to the
# synthesized top and slice.
set -u

level=${1:?top or slice}
out=${2:-build/checks/reset}/$level
shift $(( $# >= 2 ? 2 : 1 ))
mkdir -p "$out"

# Slice RTL, or top and slice netlists with models of their cells
if [ "$level" = slice ]; then
  if [ $# -gt 0 ]; then
    sources=("$@")
  else
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
      | grep -v '^rtl/top/')
  fi
  bench=scripts/reset_sim_slice_tb.sv
  top=reset_sim_slice_tb

  # The kit's clock gate model carries timing checks that Icarus cannot take,
  # so the gate gets a plain latch model here.
  cat > "$out/icg.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL
  sources+=("$out/icg.v")
else
  if [ $# -gt 0 ]; then
    netlists=("$@")
  else
    netlists=(build/tmc/1_synth.v build/tmc_slice/1_synth.v)
  fi
  for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
      echo "MISS netlist: $netlist does not exist"
      echo "RESET FAIL"
      exit 1
    fi
  done
  if ! python3 scripts/cell_models.py "$out/cells.v" "${netlists[@]}"; then
    echo "MISS models: no cell models for ${netlists[*]}"
    echo "RESET FAIL"
    exit 1
  fi
  sources=("$out/cells.v" "${netlists[@]}")
  bench=scripts/reset_sim_tb.sv
  top=reset_sim_tb
fi

if ! iverilog -g2012 -o "$out/reset_sim.vvp" -s "$top" tb/tmc_bank_probe.sv \
    views/fakeregfile_64x64_model.sv views/tmc_pll_model.sv "${sources[@]}" "$bench" \
    > "$out/compile.log" 2>&1; then
  grep -E ': (error|sorry)' "$out/compile.log" | grep -v 'constant selects in always_' \
    | sed -E 's/^([^:]+:[0-9]+): (error|sorry): /\1 /' | sort -u -t' ' -k1,1 -V
  echo "MISS compile: Icarus cannot build the $level simulation (see $out/compile.log)"
  echo "RESET FAIL"
  exit 1
fi

vvp -n "$out/reset_sim.vvp" | grep -v '^VCD\|\$finish' | tee "$out/reset_sim.log"
if grep -q '^MISS' "$out/reset_sim.log" || ! grep -q '^PASS' "$out/reset_sim.log"; then
  echo "RESET FAIL"
  exit 1
fi
echo "RESET PASS"
