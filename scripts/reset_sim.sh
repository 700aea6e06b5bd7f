#!/usr/bin/env bash
# Four-state reset simulation in Icarus, which must leave no control output unknown
#
# usage: scripts/reset_sim.sh top|slice [OUT_DIR] [RTL_FILE...]
# RTL files default to those of design.json (the slice's alone for slice).
set -u

level=${1:?top or slice}
out=${2:-build/checks/reset}/$level
shift $(( $# >= 2 ? 2 : 1 ))
mkdir -p "$out"

# RTL, with the PLL stub replaced by its model
if [ $# -gt 0 ]; then
  rtl=("$@")
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
rtl=("${rtl[@]/rtl\/top\/tmc_pll.sv}")
if [ "$level" = slice ]; then
  rtl=($(printf '%s\n' "${rtl[@]}" | grep -v '^rtl/top/'))
  bench=scripts/reset_sim_slice_tb.sv
  top=reset_sim_slice_tb
else
  bench=scripts/reset_sim_tb.sv
  top=reset_sim_tb
fi

# The kit's clock gate model carries timing checks that Icarus cannot take, so
# the gate gets a plain latch model here.
cat > "$out/icg.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

if ! iverilog -g2012 -o "$out/reset_sim.vvp" -s "$top" tb/tmc_bank_probe.sv \
    views/fakeregfile_64x64_model.sv views/tmc_pll_model.sv "$out/icg.v" ${rtl[@]} "$bench" \
    > "$out/compile.log" 2>&1; then
  grep -E ': (error|sorry)' "$out/compile.log" | grep -v 'constant selects in always_' \
    | sed -E 's/^([^:]+:[0-9]+): (error|sorry): /\1 /' | sort -u -t' ' -k1,1 -V
  echo "MISS compile: Icarus cannot build the $level RTL (see $out/compile.log)"
  echo "RESET FAIL"
  exit 1
fi

vvp -n "$out/reset_sim.vvp" | grep -v '^VCD\|\$finish' | tee "$out/reset_sim.log"
if grep -q '^MISS' "$out/reset_sim.log" || ! grep -q '^PASS' "$out/reset_sim.log"; then
  echo "RESET FAIL"
  exit 1
fi
echo "RESET PASS"
