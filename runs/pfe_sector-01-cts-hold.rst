Partition clock tree: hold buffers on the scan links
====================================================

The first clock tree of the placed partition built cleanly, but hold repair after it took
5,649 buffers for 4,888 endpoints, 3.1% of the cell area.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 4981 sinks.
   [INFO CTS-0018]     Created 316 clock buffers.
   repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 4888 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5649 hold buffers.

Diagnosis
---------

Counting what each new buffer drives gave 4,207 on a flop's SI pin directly and 745 more in
strings ahead of those. Only 67 fed a D pin and about 230 the SRAM inputs. The hold slack of
the scan links before repair, at FF with placement parasitics and the 10 ps uncertainty, was:

=============  =========
SI hold slack  endpoints
=============  =========
below 0        52
0 to 5 ps      111
5 to 10 ps     447
10 to 20 ps    3,577
20 ps and up   794
=============  =========

A typical link runs from one flop's QN straight to its neighbour's SI, with 29 to 40 ps of
clock-to-output against 5 ps of hold time and the 10 ps uncertainty, which leaves 13 to 17 ps.
Almost every link therefore sat under the flow's 20 ps hold margin, and each got a buffer. The
margin is there for function paths that meet the spine and for the SRAM inputs. A chain link
never leaves its leaf.

Holding scan_en at 0 does not remove the SI checks. The Liberty conditions the SI hold arcs on
SE, but OpenSTA keeps them under case analysis (the same 52/111/447/3,577/794 counts came back
with ``set_case_analysis 0 scan_en``), so sign-off sees the links in function mode as well as
in shift mode, with the same edges and the same numbers. The checks stay, and only the margin
for them changes.

Fix
---

The repair after the tree (``flow/pfe_sector/clock.tcl``) now runs in two passes. Function
paths are repaired first with the SI checks disabled on the scan flop cells, at the flow's
20 ps margin. The SI checks are then enabled again and hold alone is repaired with
``SHIFT_HOLD_SLACK_MARGIN`` (5 ps), which still leaves the sign-off uncertainty of 10 ps under it.

.. code-block:: text

   [INFO RSZ-0046] Found 589 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1108 hold buffers.
   [INFO RSZ-0046] Found 199 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 237 hold buffers.

These lines come from the final tree, which also gives each SRAM its own clock buffer and holds
leaf clusters to 20 um (see the routing record). With the two passes alone, on the first tree,
the counts were 1,396 and 216.

=========================  ===========  ==========
after the tree             first tree   two passes
=========================  ===========  ==========
hold buffers               5,649        1,345
mean clock arrival SS, ps  279          278
mean clock arrival FF, ps  166          166
=========================  ===========  ==========

With two passes on the first tree the flow saw +19.0 ps of setup at SS and +5.0 ps of hold at FF,
the shift margin. The final tree has 299 buffers (BUFx24) in four or five levels. The mean arrival
at the registers, the partition's clock latency, is 278 ps at SS and 166 ps at FF with placement
parasitics. Figures on the routed partition are in the sign-off record.

Reproduce with ``make cts-sector``.
