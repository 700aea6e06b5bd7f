Slice, clock tree and repair (r2), global route stopped
=======================================================

Flow as in the working tree after ``2fe0f92`` (clock tree, repair and routing
stages added to ``flow/slice``), 6 threads. The core grew to 143.64 um with a
0.54 um margin (die still 144.72 um), and the claim-table region took the
cleaner's whole cone once its module name was kept through synthesis.

Clock tree from the slice's ``clk`` pin, set_wire_rc on M5 and an SLVT buffer
tree, then setup and hold repair at the slow and fast corners together::

    corner    sinks      min      max     mean     skew   port registers, farthest from the mean
    slow      13730    178.3    259.6    204.5     81.3   453, 14.7 ps (u_result_buffer.res_data[119])
    fast      13730    119.4    190.3    138.2     70.9   453, 14.4 ps (u_result_buffer.res_data[119])

    [INFO RSZ-0046] Found 3945 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6594 hold buffers.
    slow     setup WNS     -0.7 ps  TNS       -1.3 ps   hold WNS     35.0 ps  TNS        0.0 ps
    fast     setup WNS    219.8 ps  TNS        0.0 ps   hold WNS     14.6 ps  TNS        0.0 ps
    Cells: 65494, flops: 13712, cell area: 9685.9 um2
      RVT cells: 58512 (89.3%)  LVT cells: 5770 (8.8%)  SLVT cells: 1212 (1.9%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Measured
   * - Insertion delay inside the slice, SS
     - at most 250 ps
     - 178 to 260 ps (over by 10 ps)
   * - Skew inside the slice, SS
     - at most 40 ps
     - 81 ps (over)
   * - Port registers from the mean arrival
     - within 30 ps
     - 14.7 ps
   * - Setup WNS, SS, propagated clocks
     - 0
     - -0.7 ps
   * - Hold WNS, SS and FF
     - 0
     - +35.0 ps and +14.6 ps

The worst setup path runs into the cleaner's claim table, where one
``INVx1`` drives ten loads (44 fF) with a 680 ps slew; repair left it. The
hold repair added 6,594 buffers, mostly on the SRAM inputs and the port
registers, which raised the cells from 54,127 to 65,494.

Global routing on M2 to M6 with a 0.25 layer adjustment ran more than 30
minutes in its overflow iterations without converging, and was stopped to land
the work::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 6/50

Next changes, for the following run: size the claim-table driver (or split its
fan-out in the RTL with a reason from this report), balance the tree to 40 ps
inside the slice, and read the congestion map at the claim-table region and at
the bank columns' pin edges before routing again. Not run: detailed routing,
the slice views, the full sign-off run.
