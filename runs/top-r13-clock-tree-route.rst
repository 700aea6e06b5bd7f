Top with the routed slice's views: clock tree, repair, global routing blocked (r13)
==================================================================================

RTL ``8ae75cb``, flow ``a2940db``, eight threads, with the views of the
routed slice (run slice-r3). The floorplan and placement are those of run
top-r11 (merge regions with their logic, density 0.75). Placed WNS was
-110.6 ps at SS with ideal clocks.

Clock tree
----------

The gate branch got two delay buffers and the slice tree thirteen, so that
the gated registers meet the free ones' mean and the slices' pins lead the
top registers' mean by the slice's own insertion delay (189 ps, from its
Liberty view)::

    corner   sinks                       count      min      max   spread
    slow     top registers                8962    569.5    836.7    267.2
    slow     slice clock pins                8    444.2    445.2      1.0
    fast     top registers                8962    318.7    544.2    225.5
    fast     slice clock pins                8    287.3    288.2      0.9

With the slice's registers at 140 to 250 ps behind its pin, the whole tree
spans about 570 to 840 ps at SS, against 595 ps of insertion delay and
100 ps of skew. The register tree's own spread (``runs/top-r11-clock-tree.rst``)
is the cause.

Repair
------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - SS
     - -794.9
     - -1,057,532
     - -438.7
     - -121,760
   * - FF
     - -319.8
     - -160,542
     - -283.5
     - -84,802

Hold repair found 9,133 failing endpoints and stopped at its buffer limit
after 11,477 buffers (``RSZ-0060``); the cells rose from 39,800 to 51,298.
The worst setup paths start at ``rst_n`` and end at the east unit's
registers. The flow leaves ``test_mode`` free, so the test-mode bypass of
the reset synchronizer is live there; in the function mode that sign-off
times, ``rst_n`` reaches the synchronizer alone. The next worst path runs
inside merge stage 3 (-572 ps) and is set by the skew.

Global routing
--------------

Pin access stopped on one pin of every slice::

    [ERROR DRT-0073] No access point for u_slice_0/cfg_rst_n (tmc_slice).
    ...
    [ERROR DRT-0073] No access point for u_slice_7/cfg_rst_n (tmc_slice).

``cfg_rst_n`` is the slice's first pin. Each of these trials, made on the
repaired database in a session of its own, still failed on it:

- the top's supply straps within 2 um of the pin removed;
- every standard cell within 3 um of the pin unplaced;
- the slices moved 30 nm so that their pins lie on the top's M5 tracks;
- the slice's M5 obstruction removed along both pin edges;
- ``pin_access -min_access_points 1``, with via-in-pin on M5 and M6, or with
  M6 as the via access layer;
- every pin on the inner edge extended 1 um into the slice, with the M5
  obstruction cut back by 1.2 um;
- the implant-layer obstructions of the abstract removed, the abstract given
  ``SYMMETRY X Y`` as the PLL's has, or the four mirrored slices
  disconnected.

With ``cfg_rst_n`` disconnected, the next pin in the abstract's order
(``clk``) failed in the same way. The router refuses the first connected
pin of this macro whatever the geometry around it, so the cause is not in
the floorplan of either level as far as these trials reach. It also warns
that the pins stand off its grid (``DRT-0418``, ``DRT-0419``). Not run on
the top because of this: detailed routing, fill, GDS, the sign-off run, LVS
and flat timing on extracted parasitics. The next step is a reduced case of
one slice abstract in a small parent, to find what the router needs of the
first pin, before the slice's pins are changed.
