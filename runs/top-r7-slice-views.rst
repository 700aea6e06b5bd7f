Top level with the slice's own views (r7), stopped in repair
============================================================

RTL ``8ae75cb``, flow as in r6, 4 threads. The placeholder slice view was
replaced by views written from the slice's repaired clock-tree database of
run slice-r2: its abstract (``write_abstract_lef``) and a Liberty view per
corner, each in its own session, from the function SDC without
``set_driving_cell`` and with placement parasitics, since the slice has no
routed SPEF yet. These views are not committed; they stand in until the
routed slice writes its own.

The first try, on RTL ``872bcf8``, stopped at the scan stage on 240
unconstrained endpoints: bits 7:6 of three station fields leave the slice from
tie cells, and the merge FIFO flops that stored them had no timed path in::

    Warning: There are 242 unconstrained endpoints.
      clk_out_east
      clk_out_west
      u_merge_0.u_slice_fifo.g_entry[0].entry_data[22]$_DFF_P_/D
      ...
    [ERROR FLW-0021] check_setup found faults in the constraints

The merge chain now drops those bits (commit ``8ae75cb``). The second try got
through global placement, but repair started far out::

    0* | ... | -2265.049 | -504336.1 | -2089938.1 | 3414 | u_merge_1.res_ready$_SDFF_PN0_/D

The worst path runs inside one merge stage, from ``u_merge_1.u_out_fifo.count``
to ``u_merge_1.res_ready``, through about 30 wire buffers (1.6 ns of wire) and
three logic gates. With the slice's real pins the result port spreads over the
whole 144 um inner edge, and the placer stretched each merge stage's small
request logic along it. With the placeholder's pins (r6) the same logic met.
The run was stopped to land the work.

Next change: place each merge stage's request and select logic in a region at
the middle of its slice's inner edge, with the stage's whole cone in the
group (r2 showed that a region holding only the flops fails), and move the
slice's ``res_valid``, ``res_end`` and ``res_ready`` pins to the middle of
that edge, next to ``clk``. Not judged: hold, the clock tree, routing.
