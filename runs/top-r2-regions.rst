Top level, placement regions (r2, failed)
=========================================

RTL ``00a543f`` with the merge FIFO fix of ``64dc5ef`` applied as a patch,
flow with inclusive regions for the ingress (west strip), the merge stages by
column (central channel) and the east end (east strip), 4 threads.

With one clock gate per FIFO entry instead of load multiplexers, synthesis gave
28,686 cells and 9,178 flops, against 45,532 in r1. Placement then failed
badly::

    Found 14410 slew violations
    Inserted 52354 buffers in 14432 nets

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Cells
     - Area
   * - global placement and repair
     - -3488 ps
     - -5.68 us
     - 90,648
     - 15,560 um2

The worst path, ``u_merge_6.u_slice_fifo.read_ptr[2]`` to
``u_merge_6.u_out_fifo.g_entry[0].entry_data[89]``, ran through about 30
``BUFx16f`` wire buffers inside one merge stage. The placer keeps every cell
that is not in a region's group out of the region's box. The region members
were only the named flops and clock gates, so each stage's read multiplexers and
select logic were pushed out of the 12 um channel, and the port and repair
buffers could not sit in the west and east strips. The three regions were
removed again; only the two trunk-station regions stay. A region must take its
whole combinational cone, or none.
