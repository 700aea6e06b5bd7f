top-r14: first global route of the top
=======================================

Commits 309a8a3 to 70d873f (slices on the top's M5 tracks, pin windows of
two pitches, rst_n's bypass paths out of the flow's repair, clock select
beside the PLL), eight threads, the routed slice's views (slice-r3).

Clock tree
----------

The first attempt (top-r14b) stopped in the tree stage with ``divide by
zero`` in the gate-tree balancing: no register had a clock arrival. Global
placement had put the clock select (an AO21) 170 um west of the PLL, the
tree builder's repair buffered the PLL's own output net, and the timer then
found the clock at no register. The select now stands beside
``u_pll/clk_out`` before the tree is built, and the balancing reports how
many registers it measured (8,962: 5,504 behind a clock gate, 3,458 free).

======================  ==============  ==============
clock arrival, SS       top-r13         top-r14
======================  ==============  ==============
top registers           570 to 837 ps   554 to 906 ps
slice clock pins        444 to 445 ps   510 to 511 ps
======================  ==============  ==============

A trial of the tree builder without level balancing and with sink clusters
of up to 20 registers and 60 um, on top-r13's placement, gave 593 to 853 ps
at the registers (top-r13: 570 to 837 ps), so it was not taken into the
flow.

Repair
------

With the bypass paths of rst_n left out, the worst setup path is no longer
the reset port but the configuration logic of the ingress, spread over the
west strip's 390 um (``u_config.shared_dirty[4]`` to ``slice_cfg_data[2]``,
seven wire buffers of 50 to 130 ps each)::

    slow  setup WNS -742.3 ps  TNS -740634.6 ps  hold WNS -463.2 ps  TNS -129653.7 ps
    fast  setup WNS -524.4 ps  TNS  -13332.1 ps  hold WNS -301.8 ps  TNS  -52874.6 ps
    [INFO RSZ-0032] Inserted 12039 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Global routing
--------------

Pin access now passes on every slice (3,806 access points generated on the
macros, none missing). The stage's global route then ran its extra
iterations for 70 minutes, about five minutes each, without reporting
convergence, and was stopped at iteration 14 of 50. A route of the same
database without extra iterations (``make top-congestion``, 26 s) gives the
overflow and the picture below::

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M2       2741444  1394790   50.88%    113 /  2 / 588932
    M3       3477392   646542   18.59%      9 / 10 /  65359
    M4       2671072   821259   30.75%    137 /  3 / 374796
    M5       2543287   178791    7.03%      7 /  4 /  17808
    M6       1641333   304721   18.57%     30 /  1 / 141366
    M7       1640929    36016    2.19%      4 /  4 /   1897
    Total   14715457  3382119   22.98%    300 / 24 / 1190158

.. image:: top-r14-congestion.png

Over the slices only M7 is free, and it runs north to south, so every gcell
there has no horizontal capacity. (These are the first pass's figures; see
top-r15 below for what they do and do not show.) Of the first 20,000 overflowing gcells of
the report, 8,629 lie over slices with horizontal overflow, 1,047 in the
central channel and 306 in the north and south strips. The nets named most
are the row broadcasts from the trunk stations (``row_track_data``, 256 bits,
and ``row_stub_data``, 512 bits, each to all four slices of a row), the
stations' own nets, and the merge chain's ``link_entry`` in the central
channel. The trunk bands of 26 um (south) and 30 um (north) hold about 600
horizontal tracks at the routing adjustment of 0.25, against about 1,000
wires near each station.

What follows
------------

top-r15 widens the bands to 46 um (south) and 50 um (north), from that wire
count at half occupancy, which makes the die 430 um high (see below for why
the route without extra iterations could not judge this). The central channel
stays at 12 um, the requirement's limit, so its overflow (merge stages and
the merge chain) is not addressed by this change. The scan ports that the
placement stage moves were centred on the die edge, half outside it
(GRT-0036 on eight pins), and off the M5 tracks; they now lie inside the die
on a track.

top-r15: wider trunk bands
--------------------------

Commit 0c4b411, with bands of 46 um (south) and 50 um (north) and the die
430 um high. The same route without extra iterations (``make
top-congestion``) gives::

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M2       3500662  1127334   32.20%    138 /  2 / 623838
    M3       4442187   459488   10.34%      5 / 10 /  36687
    M4       3404236   758580   22.28%     88 /  3 / 344599
    M5       3255447   179265    5.51%      3 /  8 /  18241
    M6       2084417   395035   18.95%     20 /  2 / 162741
    M7       2096088    58207    2.78%      2 /  5 /   1966
    Total   18783037  2977909   15.85%    256 / 30 / 1188072

.. image:: top-r15-congestion.png

The overflow is the same as top-r14's (1,188,072 against 1,190,158). That
comparison does not judge the bands, though. The route guides of the first
pass (``row_track_data[0]`` of top-r14) run east and west at 61 to 67 um,
inside the lower slices, whose edge is at 59.13 um, on M2 and M4, where the
abstract blocks every track. The first pass lays its patterns across the
slices and leaves the moves to the extra iterations, so the overflow without
them counts those crossings, not the lack of room in the bands. The figures
of both runs without extra iterations therefore overstate the final
overflow by an unknown amount, and the stage's own result, after its extra
iterations, was not reached in either run (about five minutes an iteration).
The wider bands stay, on the strength of the wire count alone.

A route of top-r15's database with six extra iterations and congestion
allowed was tried to see the trend. After each round of six it dropped the
non-default rule of one more clock net (GRT-0273) and began again, and it
was stopped after 50 minutes and 30 extra iterations, with no figures.

The scan ports that the placement stage moves now lie inside the die: the
route of top-r15 gives no GRT-0036 warning, against eight in top-r14.

After repair, top-r15 had setup -912.8 ps at SS (a merge stage's FIFO read
pointer into its output FIFO) and hold -436.2 ps, with 11,832 hold buffers
(RSZ-0060). Its global route stage was stopped in its extra iterations.
