Top clock tree trials (r11)
===========================

RTL ``8ae75cb``, the placement of run top-r11 (early slice views), four
threads, clock tree stage only. Arrivals are at SS with placement
parasitics, from the PLL output.

The top's clock runs from the PLL through the clock select (an ``AO21``) to
8,962 registers, 60 clock gates (234 after cloning) and the eight slices'
clock pins. Each slice adds its own tree, 140 to 250 ps at SS by its Liberty
view, so the slices' pins must see the clock that much before the top's
registers do.

.. list-table::
   :header-rows: 1

   * - Trial
     - Top registers, SS (ps)
     - Spread (ps)
     - Slice clock pins (ps)
   * - Slices and gates as the tree builder's macros, defaults
     - 487 to 895
     - 408
     - 485 to 592
   * - Slices on a tree of their own, gates as macros, defaults
     - 502 to 912
     - 410
     - 342.6 to 343.4
   * - As above, gates clustered within 50 um, buffers clear of the slices
     - 464 to 900
     - 436
     - 363.6 to 364.3
   * - As above, buffers every 80 um
     - 454 to 841
     - 387
     - 342.6 to 343.4
   * - Gates off the tree, each in place of its nearest leaf buffer
     - 557 to 991
     - 434
     - 410.4 to 411.1

The slice tree is built by the script: the eight pins stand in four pairs
across the central channel, so a trunk to the channel's middle, a buffer at
the middle of each row half and one at each pair give a tree balanced by its
shape (0.7 ps of spread). A second ``clock_tree_synthesis`` in the session
stopped in its characterization (``CTS-0065``), which is why the script
builds it. Buffers at its root then bring the pins to the top registers' mean
arrival less the slice's own insertion delay.

The register tree is the open problem. The tree builder clusters the gates
as macros and builds them a tree of their own, which it does not balance
against the registers' (gated registers 454 to 654 ps, free ones 604 to
841 ps in the fourth trial), and the registers' own tree runs 13 to 15
buffer levels deep, with about 215 ps between the clock select and the root
buffer that it moved to the middle of its sinks::

    _30520_/Y (AO21x1_ASAP7_75t_R)          50.91
    wire22503/Y (BUFx4f_ASAP7_75t_L)        95.47
    ...
    clk_core_root/Y (BUFx12f_ASAP7_75t_L)  266.27
    clkbuf_1_0_0_clk_core_tree_regs/Y      341.93
    ...
    clkbuf_leaf_25_clk_core_tree_regs/Y    725.71

The fourth trial is the flow's for now. Against the flat budget of 595 ps and
100 ps it misses by about 250 ps and 290 ps. The next change is a tree built
by the script for the top as for the slices: a trunk from the PLL to the die
centre, and a branch per register group (ingress, east, the two trunk
stations and the merge chain), each group's leaves left to the tree builder.
