kilifi_pfe run 03: routing against the routed partition's views
================================================================

The balanced and repaired tree of run 02 went into global and detailed routing (``make route-top-final``, 4 threads). The flow's own timing repair at global route is skipped (``SKIP_INCREMENTAL_REPAIR = 1``), because it would repair hold again at the function margin on every scan link that the two passes after the tree left at 5 ps.

Global route
------------

Signals route on M2 to M7. The grid keeps M8 and M9, and M1 carries only the rails. Global routing found no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              512809        103956           20.27%             0 /  0 /  0
   M3              657538        224511           34.14%             0 /  0 /  0
   M4              497573         21703            4.36%             0 /  0 /  0
   M5              476176        111961           23.51%             0 /  0 /  0
   M6              307223           520            0.17%             0 /  0 /  0
   M7              307879         11922            3.87%             0 /  0 /  0
   Total          2759198        474573           17.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 352701 um
   [INFO GRT-0014] Routed nets: 44955
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0009] Clock clk slack -46.057

The spine is the only place with standard cells, so M2 and M3 carry most of the demand, and M6 and M7 are nearly free over the partitions. The worst slack with global-route parasitics is -46.1 ps. With no repair at this stage, it is left for detailed routing, whose extracted parasitics usually read better than the global-route estimate on this kit. If the routed top still misses, the next step is a setup-only repair after global routing, with the hold checks held at the tree's result.

Detailed route
--------------

Detailed routing was stopped for the deadline at the start of its fourth pass. The violations were still falling:

.. code-block:: text

   Completing 100% with 6540 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
   Completing 100% with 813 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
   Completing 100% with 448 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.

=============================  =================
stage                          figure
=============================  =================
global route overflow          0
global route wire length       352,701 um
global route worst slack       -46.1 ps
detailed route, pass 0         6,540 violations
detailed route, pass 1         813 violations
detailed route, pass 2         448 violations
=============================  =================

Pin access took about 4 minutes in each of global and detailed routing. On 4 threads the first pass of detailed routing took about 13 minutes, and the next two about 8 minutes each.

Not run: the rest of detailed routing, fill, the final report with extracted parasitics, the GDS merge with the partition GDS, the power grid check on the routed database, IR drop, and sign-off. The grid on M8 and M9 and its M6 to M7 joins to the partitions were built at the floorplan and have not been checked after routing.
