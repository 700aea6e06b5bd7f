Slice pin access at the top (DRT-0073)
======================================

Global routing of top-r13 stopped in ``pin_access`` with
``[ERROR DRT-0073] No access point for u_slice_*/cfg_rst_n``, on every slice.
The trials recorded in ``top-r13-clock-tree-route.rst`` each changed one
thing at a time on the full top, and none helped.

Reduced case
------------

One ``tmc_slice`` abstract in a 260 x 260 um parent, with the platform's
tracks, each slice pin driven by a buffer above the slice, and
``pin_access`` alone (about 3 s a case, two threads). The variants changed
the abstract's M5 obstruction and the slice's x position. ``W`` is the
window that the obstruction leaves around each pin.

============================  ===============  ===========  =======
abstract                      slice x (um)     pins         result
============================  ===============  ===========  =======
as written (W = 0.048)        40.014 (top-r13)  cfg_rst_n    DRT-0073
as written (W = 0.048)        40.032           cfg_rst_n    DRT-0073
no obstruction                40.032           cfg_rst_n    pass
no M5 obstruction             40.032           cfg_rst_n    pass
metal obstructions only       40.032           cfg_rst_n    DRT-0073
W = 0.072                     40.032           cfg_rst_n    pass
W = 0.096                     40.014           cfg_rst_n    DRT-0073
W = 0.096                     40.014           clk          DRT-0073
W = 0.096                     40.032           clk          pass
W = 0.096                     40.032           all 577      pass
W = 0.096, MX                 40.032           all 577      pass
W = 0.096                     40.080           all 577      pass
W = 0.096                     40.020           all 577      DRT-0073
W = 0.048                     40.032           all 577      DRT-0073
============================  ===============  ===========  =======

Cause
-----

Two faults, each enough to stop the router:

- The slice's pins are centred on its own M5 tracks (offset 0.012 um, pitch
  0.048 um), and the top's M5 tracks have the same offset. A slice whose x
  is not a multiple of 0.048 um puts every pin off the top's tracks; top-r13
  had the slices at multiples of the site (0.054 um), 0.030 um off.
- The abstract's M5 obstruction is a wide shape, and the technology LEF's M5
  spacing table asks 0.072 um between a wire and a shape wider than
  0.025 um. The window of one pitch (0.048 um) was too narrow.

The router names the instance's first connected pin in DRT-0073, whichever
pin failed, which is why every trial on the full top saw ``cfg_rst_n``.

Fix (commit 309a8a3)
--------------------

- ``flow/slice/abstract.tcl``: windows of two pitches (0.096 um) around each
  pin in the M5 obstruction.
- ``flow/top/floorplan.tcl``: slices at multiples of 0.432 um (the least
  common multiple of the site and the M5 pitch), the step between columns
  rounded down, so the channels are 11.664 um (at most 12).
- ``scripts/check_top_floorplan.py``: two new checks, every slice pin
  centred on a top track and every pin 0.072 um (the layer's spacing for the
  obstruction's width) clear of the obstruction. On top-r13's placed
  database both fail (0 of 577 pins on the tracks in each slice,
  ``cfg_rst_n 0.048 < 0.072 um``); on top-r14's floorplan both pass. The
  fault case of ``make top-check-bad`` now holds an off-track pin and a near
  obstruction, and the check reports both.
