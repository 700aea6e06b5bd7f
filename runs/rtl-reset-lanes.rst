Warm reset across the levels and LANES 4
========================================

Two faults at the top's ports, each shown by a bench case that fails on the
RTL of ``f73843c`` and passes on ``426f704``. Both runs are
``signoff run signoff/tmc.toml --only bench`` with the model, bench and cases
of ``426f704``.

On the RTL of ``f73843c``::

    FAIL  bench        13 of 16 items passed, 44 s
      fail run/test=warm_reset: BENCH FAIL word 1848 of event 0: 10 4442e800400000000000000000000000, expected 10 40c473eba000000500001b0a00000401
      fail run/test=framing: BENCH FAIL word 127 of event 0: 01 80000200000000000000000000000006, expected 01 80000200000000000000000000000005
      fail run/test=overflow: BENCH FAIL trailer 17 left 619 cycles after its last input beat

On ``426f704``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 46 s

``warm_reset`` fails at the first of its one-edge resets that meets an output
packet: word 1848 is a candidate of the cut event where the new event's slice 1
candidate belongs. ``overflow`` fails on the second event of its first
back-to-back pair. ``framing`` fails on the old RTL only because the ports
moved by one edge: it sends a beat at edge 3 after a reset, which the old RTL
accepted and counted as a framing error, and which the new RTL discards as
sampled during reset.

Trailer latency of the back-to-back pairs on ``426f704`` (bench run
``overflow``, cycles after each event's last input beat)::

    INFO trailer of event 16, 444 cycles after its last input beat, 256 candidates
    INFO trailer of event 17, 573 cycles after its last input beat, 256 candidates
    INFO trailer of event 19, 432 cycles after its last input beat, 256 candidates
    INFO trailer of event 20, 561 cycles after its last input beat, 256 candidates

Events 16 and 17 carry stubs near most projections, events 19 and 20 have
empty stations. The configuration words 600 cycles after events 17 and 20 are
written: the events after them are searched with the new ``MIN_STATIONS``,
and their trailers count no configuration drop.

The slice's search time was measured on ``426f704`` with a bench of the slice
alone, outside the repository (about 13,000 cases over window phase, stub
occupancy and track placement): the first result entry is taken 162, 206 and
286 cycles after the slice samples ``in_event_done`` for 4, 3 and 2 lanes,
18 more when 16 tracks are still in the queue. Full bins are the slowest case.
The specification's search section gives the bound.
