Integration notes
=================

The TMC core is handed over as one hardened block, ``tmc``, with the eight
slices and the PLL inside it. This page gives what chip integration needs
beyond the ports and formats of ``doc/interface.rst``.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - File
   * - GDS, assembled with the eight slices
     - ``make`` (top GDS stage)
     - ``build/tmc/6_final.gds``
   * - Abstract LEF of the slice
     - slice views stage
     - ``build/tmc_slice/tmc_slice.lef``
   * - Liberty of the slice, one corner per file
     - slice views stage, one OpenROAD session per corner
     - ``build/tmc_slice/tmc_slice_{SS,TT,FF}.lib``
   * - Netlists
     - final stage of each level
     - ``build/tmc/6_final.v``, ``build/tmc_slice/6_final.v``
   * - Parasitics
     - final stage of each level
     - ``build/*/6_final_{SS,FF}.spef``
   * - Constraints by mode
     - committed
     - ``constraints/tmc_{func,shift}.sdc``, ``constraints/tmc_slice_{func,shift}.sdc``
   * - PLL abstract, Liberty and model
     - committed, written from the PLL specification
     - ``views/tmc_pll.lef``, ``views/tmc_pll_{ss,tt,ff}.lib``, ``views/tmc_pll_model.sv``
   * - Flat timing reports
     - ``scripts/flat_timing.tcl``
     - ``build/checks/flat_timing/``

The slice views are written from an SDC without ``set_driving_cell``, one
corner per session. With several corners loaded, OpenROAD gives the fast view
the slow clock-to-output, which would hide hold misses at the top.

Clocks
------

The core clock comes from the PLL (``u_pll/clk_out``, 0.998 ns from the
40.079 MHz reference on ``ref_clk``). The link blocks must launch the west
inputs with ``clk_out_west`` and capture the east outputs with
``clk_out_east``: the input delay of 450 ps and the output delay of 400 ps
count from these forwarded clocks, which are balanced against the port
registers. ``ref_clk`` is asynchronous to the core clock and clocks no
register. In test mode (``test_mode`` = 1) the whole tree runs from
``test_clk`` at 100 MHz.

Resets and start-up
-------------------

1. Hold ``pll_rst_n`` and ``rst_n`` low, with ``ref_clk`` running.
2. Release ``pll_rst_n``. The PLL locks after four reference cycles in the
   model; ``pll_locked`` rises three core cycles after lock.
3. Release ``rst_n``. The first beats accepted are those sampled at the third
   core edge after ``rst_n`` is first sampled high.
4. Configure while no event is in flight, and leave 64 cycles between the last
   configuration word and the next event.

A loss of lock clears ``pll_locked`` and the output controls at once and
returns the configuration to its defaults. ``rst_n`` alone keeps the
configuration.

Traffic rules
-------------

Every stream carries one framed packet per event, and the six firsts of an
event must arrive in one cycle. Successive events must start at least 450
cycles apart. A slice takes at most 32 tracks per event (owned tracks and
copies together), and a bin at most 8 stubs.

Power
-----

The core has two supplies: VDD (0.7 V) for the logic and SRAMs and VDDA
(0.7 V) for the PLL, fed from two dedicated bumps. They must never be joined.
VSS is shared. The top's grid runs on M8 and M9 from a bump array on M9; the
static drop limit is 1.4% at the top and 0.6% inside a slice.

Test
----

``scan_in[35:0]`` and ``scan_out[35:0]`` are 36 chains: bits 4k+3 to 4k run
through slice k and bits 35 to 32 through the top's own flops. Shift with
``test_mode`` = 1 and ``scan_en`` = 1 on ``test_clk``. Every link inverts,
because the ASAP7 scan flop has only an inverted output, so a chain of odd
length inverts end to end; the pattern generator must take the length of each
chain from the final netlist. The synchronizer
stages and the three output control flops are not in any chain.
