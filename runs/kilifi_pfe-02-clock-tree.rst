kilifi_pfe run 02: clock tree on the routed partition's views
==============================================================

The top was placed again and given its clock tree against the hand-off views of the routed partition (``make cts-top-final``, 4 threads, work area ``build/flow/kilifi_pfe_final``). The placement-stage build stays as it was for CI.

Views
-----

The routed partition's abstract has the same pins and outline as the placed one. Only the obstruction rectangles grew, from 1.057 to 141.233 um in y to 0.211 to 141.917 um. The database keeps its own copy of the macro's LEF, so the netlist was not synthesized again but read into a new database, and floorplan and placement were run from there. ``SECTOR_STAGE=final`` selects the views, the work area and the partition GDS for the merge.

The slow view's clock pin now carries the partition's tree:

=========  ====================  ====================
corner     min clock tree path   max clock tree path
=========  ====================  ====================
SS         167.4 ps              224.5 ps
FF         112.9 ps              165.5 ps
=========  ====================  ====================

Balancing the stations
----------------------

The tree builder put the four tap clock gates and the other gates on its macro tree and stretched the register tree to the partitions' insertion delay. The spine registers came out at about 630 ps at SS, and the tap gates at 239 ps. We take the partition's port registers to sit at its ``clk`` pin plus 195.9 ps, the mean of the slow view's rising clock tree paths. On the first tree the 207 station registers that talk to each partition were 35 to 55 ps late:

.. code-block:: text

   [INFO FLW-0760] Partition insertion delay 195.9 ps (167.4 to 224.5) from its slow view.
   [INFO FLW-0761] Sector 0: partition port registers 593.5 ps, 207 station registers 605.6 to 639.3, mean 628.6, off by +35.1 ps.
   [INFO FLW-0761] Sector 3: partition port registers 574.7 ps, 207 station registers 606.2 to 642.3, mean 630.0, off by +55.3 ps.

``clock.tcl`` now puts BUFx2 buffers between each tap and its partition's ``clk`` pin, one at a time, until the port registers are within 10 ps of the stations' mean arrival. Sectors 0 to 2 took 3 buffers and sector 3 took 4. After legalization, at SS:

======  ==================  ================  ========
sector  port registers, ps  stations, ps      offset
======  ==================  ================  ========
0       631.7               605.6 to 639.3    -3.1 ps
1       632.8               599.9 to 649.1    -1.8 ps
2       626.6               602.3 to 636.6    +1.4 ps
3       639.1               606.2 to 642.3    -9.1 ps
======  ==================  ================  ========

The first attempt used ``insert_buffer -load_pins`` on the partition pin and crashed the tool (signal 11, in ``insertBufferBeforeLoad``, with one load on the net). The delay buffers are therefore created in odb. The same call also crashed on the stations' leaf nets, so only the partition side is ever delayed. That is enough here, because the stations come out late on every sector.

Setup and hold repair
---------------------

The first repair stopped with 8,415 hold buffers and ``[ERROR RSZ-0060] Max buffer count reached``. Ten setup endpoints were also left at the clock gates' test enables (``u_tap_2.u_clock_gate/u_icg/SE``, -239.6 ps). Because the tap gates are clocked about 370 ps ahead of the spine registers, a path from ``test_mode`` with its 380 ps input budget can't meet them in one cycle.

Two changes followed. ``test_mode`` is set before a test and held through it, so the flow constraints now give its paths the 10 ns test clock, as they already did for ``scan_en``. Sign-off keeps it constant by case analysis in every mode. Hold is repaired in two passes, as in the partition. Function paths go first, at the 20 ps margin with the SI checks set aside, and then every check at 5 ps.

The boundary hold budget is in ``top.sdc``. The checks at the partitions' ``clk`` pins (the inputs of the views) and at the spine registers that capture partition outputs get 50 ps of hold uncertainty, 40 ps more than the rest.

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1027 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2185 hold buffers.
   [INFO RSZ-0046] Found 1520 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3043 hold buffers.

=========================  ===============  ==============
after the tree             first repair     two passes
=========================  ===============  ==============
setup endpoints failing    10               0
hold buffers               8,415 (stopped)  5,228
worst hold after repair    -48.6 ps (SI)    +5.0 ps (SI)
=========================  ===============  ==============

The tree has 403 clock buffers. The scan links took 3,043 of the hold buffers, far more than in the partition. Part of this is because the 50 ps boundary uncertainty also applies to the SI pins of the capture registers, and part is the skew between gated branches. Both are left for a later run.

Not checked here: the port registers' real arrival inside the partition (we use the view's mean), the offsets at FF, and any timing with extracted parasitics. The figures above come from placement parasitics.
