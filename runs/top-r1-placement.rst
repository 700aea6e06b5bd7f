Top level, first placement (r1)
===============================

Commit ``7d50cc3`` (flow), RTL before ``00a543f``, ``make top`` on 4 threads,
with a placeholder slice abstract of 120 x 120 um.

Synthesis gave 45,532 cells (9,212 flops), three times the plan's 15,000. Most
of it is the merge stages: each held a five-entry answer buffer and a
two-entry skid buffer of 102 bits, with a load multiplexer in front of every
flop. After global placement and electrical repair the top was 1.1 ns short
at SS::

    wns max -1159.91
    tns max -1186669.38

The two worst groups had causes in the RTL, not in placement:

- ``u_ingress.u_config.pend_addr`` to ``u_ingress.route_stub_valid`` (-1098 ps):
  a sector write was fed through to the route decision in its own cycle, so
  the configuration decode, placed away from the route logic, sat on the route
  path with six long-wire buffers.
- ``u_east.cand_valid`` to ``cand_data`` (-110 ps): the data port was gated by
  valid after the output register, which put an AND gate and a 46-load valid
  net behind the register.

Fixes in commit ``00a543f``: routing reads only the registered bounds (the
specification now asks 64 cycles between the last configuration word and the
next event), and the data register is cleared with valid. The merge FIFOs got
one clock gate per entry in place of the load multiplexers. The rerun is
recorded separately.
