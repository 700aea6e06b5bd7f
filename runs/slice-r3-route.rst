Slice routed to GDS (r3)
========================

RTL ``8ae75cb``, flow ``ae27bd6``, six threads. The placement and clock tree
are those of run slice-r2.

Global routing in slice-r2 did not converge: it repaired on global-route
parasitics and then rerouted incrementally, and the maze stage ran past 40
minutes. The slew and load repair (``repair_design``) now runs in the repair
stage on the placed tree, and global routing only routes and checks::

    M2    433990   207148   47.73%   0 / 0 / 0
    M3    646329   286940   44.40%   0 / 0 / 0
    Total 2419300  682913   28.23%   0 / 0 / 0
    [INFO GRT-0303] Global routing runtime = 00:00:16

Detailed routing took 53 minutes and converged in five iterations (20,936,
2,127, 1,349, 18, 2 and 0 violations). Fill of each Vt then had to be placed,
since the rows of LVT and SLVT cells take their own (``DPL-0050 No fillers
found for LVTN`` on the first try).

.. list-table::
   :header-rows: 1

   * - Figure
     - After repair (placement parasitics)
     - Global route
     - Routed and extracted
   * - Setup WNS, SS
     - +0.4 ps
     - -24.6 ps
     - -30.4 ps (TNS -582 ps)
   * - Hold WNS, SS / FF
     - +36.5 / +13.3 ps
     - +28.0 / -12.9 ps
     - +21.3 / -20.5 ps (FF TNS -1,920 ps)
   * - Clock arrival at the registers, SS
     - 166 to 243 ps
     -
     - 154 to 234 ps (mean 193, spread 80)
   * - Cells
     - 65,943
     - 65,943
     - 65,943 (1.9% SLVT)

A timing ECO on the routed database was tried and is not in the flow. On the
extracted parasitics, read back for each corner, hold repair added 965
buffers (no cells resized), but two things stopped it:

- Setup repair of the 35 failing endpoints stayed in its first iteration
  for over 40 minutes with incremental global routing behind every move.
- With the old cells locked, legalization stopped on routed cells inside the
  claim-table region that were not in its group (``DPL-0017``). With the
  regions removed it legalized, 2,415 nets were routed again, and detailed
  routing then failed on a guide break::

      Error: checkConnectivity break, net in_stub_data[99]
      Segmentation fault

The slice is therefore handed to the top as routed in this run, with its
setup and hold misses listed. The next attempt routes every net again after
the ECO's placement (global routing takes 16 s, detailed routing about 55
minutes) instead of incrementally.

The abstract written with ``-bloat_occupied_layers`` covers the pins too, and
the top's router found no access point for ``cfg_rst_n`` of any slice
(``DRT-0073``), whatever was cleared around it in trials: the top's supply
straps, the cells nearby, or the slices moved onto the M5 tracks. The abstract
stage now leaves a window of one track pitch around each pin in the M5
obstruction.
