kilifi_pfe run 01: first placement
==================================

The top was synthesized with ``pfe_sector`` as a hard macro from views of the placed partition, floorplanned around a 35 um spine and placed (``make place-top timing-top``, 4 threads).

The partition views come from the partition's placement database, one corner per session, from an SDC without a driving cell. Their clock pin is ideal (2.87 pF, no insertion delay), so the timing below is an estimate of what the routed views will give.

Die and spine
-------------

The die is 398.304 x 303.210 um. Its width is two partitions (180.576 um each), the spine and two 1.08 um margins. Its height is two partitions (142.290 um each), a 6.75 um channel between the pairs and a 9.72 um channel along the south edge for the scan pins. The spine width follows from area. With 5,792 um2 of scan netlist over 301 um of spine at 55%, it needs 35.0 um. The 418 signals that cross mid-spine need only 13 um of tracks, so area sets the width.

Timing
------

=======  =========  =========  =========  =========
corner   setup WNS  setup TNS  hold WNS   hold TNS
=======  =========  =========  =========  =========
SS       +23.7 ps   0          +1.5 ps    0
FF       +229.1 ps  0          -5.9 ps    -36.2 ps
=======  =========  =========  =========  =========

The worst setup paths run from the north partitions' ``scan_out`` pins to the top's scan pins on the south edge, about 150 um of buffered wire after 264 ps inside the partition. Register-to-register paths in the spine have +152.8 ps. The FF hold misses are on input ports into the capture and scan flops, before any clock tree.

Findings
--------

A trial clock tree on this view inserted 3,969 delay buffers and showed -21 ns at the tap clock gates, because the partition's ideal clock pin carries no insertion delay. It was stopped. The top's tree needs at least the partition's post-CTS view.

The early sign-off on the floorplan first failed with 64 unconstrained spine registers. The partition ties bit 7 of every feature byte low (features lie in 0 to 127), so its view has no arc for those pins. ``top.sdc`` now holds them at 0 with a comment. The early sign-off of the placed top then gave SIGNOFF PARTIAL with 49,881 timed endpoints.

Not run: clock tree, routing, power, IR drop, flat timing.
