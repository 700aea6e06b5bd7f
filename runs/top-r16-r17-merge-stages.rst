top-r16 and top-r17: merge stages out of the central channel
============================================================

Cause
-----

The first global route of top-r15 showed the central channel, not the trunk
bands, as the place where the top runs out of room. We dumped the routing
heat map of that route (``gui::dump_heatmap``, usage in percent of each
0.57 um gcell) and grouped the gcells by floorplan region:

==================  ============  ============  =============
region              mean use      90th pct.     gcells > 100%
==================  ============  ============  =============
central channel     196%          413%          17,697
south strip         47%           67%           1,329
north strip         49%           71%           1,384
vertical channels   43%           57%           235
==================  ============  ============  =============

The nets named in the channel's overflow were mostly the merge stages' own
(FIFO entries, read muxes, clock gate enables). Eight stages of about 2,400
cells each stood in the 11.88 um channel, and a 12 um strip cannot carry
the wiring of a five-entry FIFO of 96 bits spread over 144 um.

top-r16 (212e609)
-----------------

Each merge stage moved into the vertical channel east of its slice, and the
stages of slices 3 and 7 into the east strip. The same first-pass route on
the global placement gave a central channel mean of 64% and 82 gcells over
100%. Global placement took 4 minutes, where it had taken 40 with the
stages in the channel.

A review of the move on top-r16's placement (``doc/design_review.rst``,
third review) found that the link between stages still carried 181 to 190
nets a hop, not 96. Synthesis had merged the last level of each output
FIFO's read mux into the next stage's select, so two wires a bit crossed
each link, and the central channel needed about 600 horizontal wires over
slices 2 and 6 against 509 tracks at the routing adjustment of 0.25. top-r16
was stopped in its repair stage.

top-r17 (306e537)
-----------------

Each merge stage now stays a module in synthesis. The nets between regions
on the floorplan::

    merge_0-merge_1 98
    merge_1-merge_2 98
    merge_4-merge_5 98
    merge_5-merge_6 98
    east-merge_2 98
    east-merge_6 98
    east-ingress 34

The first pass of global routing on the global placement:

================================  ============  ============
figure                            top-r16       top-r17
================================  ============  ============
central channel, mean use         64%           57.9%
central channel, gcells > 100%    82            0
total overflow                    907,242       804,865
================================  ============  ============

Most of the first pass's overflow lies over the slices, where it lays routes
that the extra iterations must move out. A trial of ten extra iterations on
top-r16's global placement took 18 minutes and brought the overflow from
907,242 to 341,557, so the global route stage now has 100 iterations. The
route with CUGR (``global_route -use_cugr``) on the same database ended
without a result or a message, and was not followed up.

After the tree and repair (SS, placement parasitics)::

    slow  setup WNS -299.8 ps  TNS -131994.7 ps   hold WNS -320.4 ps  TNS -96054.1 ps
    fast  setup WNS  -39.3 ps  TNS    -270.6 ps   hold WNS -251.6 ps  TNS -59007.9 ps
    [INFO RSZ-0032] Inserted 11704 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

=========================  ===============  ===============
figure                     top-r15          top-r17
=========================  ===============  ===============
setup WNS, SS              -912.8 ps        -299.8 ps
hold WNS, SS               -436.2 ps        -320.4 ps
hold buffers               11,832           11,704
top register clock, SS     not recorded     463.8 to 773.9 ps
slice clock pins, SS       not recorded     379.4 to 380.4 ps
=========================  ===============  ===============

The worst setup path is inside merge stage 0, from its slice FIFO's read
pointer through the end-marker count adder into its output FIFO, and it
carries 13 hold buffers. Hold repair put them there for other endpoints of
the same nets. The register tree's 310 ps spread is geographic: the north
trunk's registers are the latest (645 to 774 ps) and the south trunk's and
the east strip's the earliest (464 to 621 ps), so hold repair still reaches
its buffer limit. The tree is the next work on timing.

Global routing of top-r17
-------------------------

FastRoute's extra iterations on top-r17's repaired top went on as before:
the sixth had begun 12 minutes after the first, and it had not ended 20
minutes later. The first pass laid its routes along the slice edges, where
the slices' input pins stand (433 on each slice's outer edge), and across the
slices between merge stages.

The heat map of the first pass also showed M7 at full use over every
slice, though the slice routes only to M6. With the abstract's M6
obstruction the global router blocks M7 over the macro too. Taking that
obstruction out of the abstract gives M7 its full capacity, and without any
M6 obstruction the slices would be open on M6 as well, which they are not::

    abstract              M6 resources   M7 resources
    as written            3,075,427      3,103,946
    without M6 OBS        4,736,933      7,162,358
    without M6 OBS, M6    3,045,069      7,162,358
    top-level blockage

Since commit 8ed399e a routing view stage (``route_view_export.tcl``,
``route_view_import.tcl``) turns each slice's M6 obstruction into a top-level
routing obstruction at the same place and reads the design again on an
abstract without it. The first pass on that view leaves 519,402 overflow,
against 685,777 on the repaired top itself. FastRoute's first extra
iteration on the view then ran for 25 minutes without ending, and the stage
was stopped.

CUGR (``global_route -use_cugr``) routes the same view in under 2 minutes::

    Stage 1: Pattern routing.
    Nets with overflow: 32321.
    Stage 2: Pattern routing with detours.
    Nets with overflow: 28693.
    Stage 3: Maze routing on sparsified graph.
    Nets with overflow: 33220.
    Total wire overflow:   152519

It leaves 33,220 nets with overflow, and its routes of some nets take long
detours: with global-route parasitics the worst setup path has -5107.3 ps
at SS (into ``u_trunk_south``), and the clock reaches the output
registers about 960 ps after the PLL, against 550 ps with placement
parasitics. Its guides put 2,745 nets on M3 to M6 over the slices, where the
abstract blocks them.

The top therefore goes to detailed routing with overflow, as a first pass to
fill, GDS and sign-off, and with the detailed router held to eight
iterations. Three attempts at a global route without overflow (wider trunk
bands in top-r15, the merge stages out of the central channel in top-r16
and top-r17, and the routing view) have each removed a real cause, and the
route still does not converge. The remaining causes are the slice-edge pin
rows, where each row's broadcast to four slices runs along the pins, and the
links between merge stages, which cross a slice unless they detour through
the central channel.

Detailed routing of top-r17
---------------------------

The detailed router on CUGR's guides, eight threads, peak memory 22.3 GB.
Its first iteration took 58 minutes and left 189,215 markers, most of them
end-of-line keep-outs and shorts on M4 to M7::

    Viol/Layer     M2     M3     M4     M5     M6     M7
    Short        1930   4369   8045   6325  15363  12111
    eolKeepOut   5277   4079  10044  12367  34810  23787
    Metal Spacing 902   2391   1998    689   2497    243

The stage ran two iterations (``-droute_end_iter 1`` counts from 0), and
the second, another 64 minutes, brought the markers to 92,045.

An earlier start of this stage was killed by the kernel for memory when a CI
run on the same machine took 31 GB in one of its proofs, so CI and the
detailed router of the top cannot share this machine.
