# TMC core

The TMC core is the track-muon correlator of a Level-1 trigger correlator ASIC,
in ASAP7 at 1.002 GHz (0.998 ns). It receives one whole event every 450 cycles,
projects every tracker track to four muon stations, keeps the closest stub in a
pt-dependent window at each station, gives a stub that two tracks claim to the
better match, and sends one 128-bit candidate per matched track. Eight
identical hardened slices (`tmc_slice`, 9 SRAM macros each) share the azimuth;
the top level (`tmc`) holds the input router, the merge chains, the duplicate
filter, the clock and reset unit and the PLL as a black box.

![Placed slice: eight stub banks in two columns, the track buffer near the input edge, the claim table region in the middle](doc/images/tmc_slice_placed.png)

The design is not signed off yet. The table below gives what is measured, with
the commit and run of each figure; `runs/runs.rst` lists the runs and their
records.

| Target | Required | Measured | Commit, run | Status |
| --- | --- | --- | --- | --- |
| Function, 12 bench runs on the RTL | all pass | all pass at both levels | 8ae75cb, `signoff run --only lock,design,bench` in CI | closed |
| Mutants (all modules, control logic) | 26 of 30, 14 of 20 | top 28/30 and 14/20; slice 26/30 and 20/20 | 8a0e9e3, `signoff run --only mutants,coverage` | closed, at the bar |
| Coverage, lines and branches | 90% | top 100% and 99.5%; slice 100% and 99.1% | 8a0e9e3, same run | closed |
| Event interval | at most 450 cycles | 450 (mean in steady state; single trailer intervals 448 and 452) | 8ae75cb, bench `workload` in the CI run (`runs/ci.rst`) | closed |
| Output latency, last input beat to trailer | at most 600 cycles | 472 | 8ae75cb, bench `workload` in the CI run (`runs/ci.rst`) | closed |
| Input latency, west port to bank of the farthest slice | at most 6 cycles | 5 | 8ae75cb, every bench run in the CI run | closed |
| `LANES` | 2 to 4, nearest 27,000 cells | 3 (2 misses the output bound at 608 cycles) | 00a543f, `runs/sizing-lanes.rst` | closed |
| Slice size | estimated 27,000 cells | 54,627 cells, 13,710 flops at synthesis (estimate corrected) | 7d50cc3, slice-r1 | corrected |
| Top size, own logic | estimated 15,000 cells | 33,770 cells, 9,304 flops at synthesis (estimate corrected) | 872bcf8, top-r6 | corrected |
| Slice setup at SS, placed | WNS no worse than -50 ps | +0.6 ps (ideal clocks) | 7d50cc3, slice-r1 | closed for placement |
| Top setup at SS, placed | WNS no worse than -50 ps | +3.4 ps with a placeholder slice view (top-r6); with the slice's own early views, repair started at -2265 ps in one stretched merge stage and was stopped (top-r7) | 872bcf8, top-r6; 8ae75cb, top-r7 | open: the next change is in `runs/top-r7-slice-views.rst` |
| Slice utilization | 53% | 53.2% | 7d50cc3, slice-r1 | closed |
| SLVT share | at most 28% of cells | slice 0.1%, top 0% | slice-r1, top-r6 | closed for placement |
| Scan shift through every chain | every chain shifts | 4 slice chains of 3,428 flops, 36 top chains, 0 misses | b2c9605, `make scan-shift-sim` on the placed databases | closed for placement |
| Four-state reset simulation | no control output unknown | slice RTL and top netlist pass | 872bcf8, `make reset-sim` | closed |
| Slice after its clock tree and repair, SS and FF | setup and hold met | setup -0.7 ps at SS; hold +35.0 ps at SS and +14.6 ps at FF | a2dc5db, slice-r2 | open |
| Insertion delay and skew from the PLL output | at most 595 ps, 100 ps | inside the slice only: 178 to 260 ps, 81 ps of skew at SS (budget 250 ps, 40 ps) | a2dc5db, slice-r2 | open |
| Routing, slice and top | no overflow, clean | slice global routing stopped unconverged after 30 minutes | a2dc5db, slice-r2 | open |
| Flat timing across both levels, both modes | met | not run on routed views | | open |
| Static IR drop per rail, both levels added | at most 2% | not analysed | | open |
| DRC, LVS with the PLL abstract | clean | not run | | open |
| Full sign-off run of each level | SIGNOFF PASS | not run | | open |

Every open item of the full sign-off runs stands in `signoff/pending` with its
figure. The RTL was frozen at commit 872bcf8. A later RTL change needs a
reason from a report, a review or a failing test, given in its commit
message. One such change followed: 8ae75cb drops the slice's constant zero
bits from the merge chain, because the top's flow found 240 unconstrained
endpoints once it read the slice's own Liberty view.

Other points that stay open: the locked `cells` figures (54,000 for the
slice, 30,000 for the top) are twice the requirements' estimates, so the size
check is looser than the requirements state, though nothing fails under it.
The PLL's Liberty states its 4 mW and the locked limits add 4 mW more, so a
power run may count it twice. In test mode the clock gates follow
`test_mode`, as planned, so gated registers reload in every capture cycle.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, port budgets, design review |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `slice/`, `top/` |
| `views/` | PLL abstract, Liberty and model; SRAM simulation model |
| `model/`, `tb/`, `tests/cases/` | reference model, case generator, bench and generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | ORFS synthesis settings, our own Tcl stages, checks of our own |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs OpenROAD-flow-scripts with its asap7 platform, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout, and the installed
sign-off command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS at every level, with our own scripts passing, signs the design
off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off command's
lock, design, bench, mutant and coverage checks at both levels, the slice flow
through placement (without timing) with its floorplan and scan check, the bad
inputs of our own checks, and the early sign-off run of each level. It ends
on a line `N passed, M failed`. `make` rebuilds every result from the committed files into `build/`.
