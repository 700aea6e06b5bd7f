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
