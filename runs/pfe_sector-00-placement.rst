pfe_sector run 00: first placement
==================================

The partition was synthesized at C = 2, scan flops were swapped in and stitched by location into 16 chains, and the design was floorplanned and placed (``make``, 8 threads).

Floorplan
---------

The floorplan script sets the outline from the scan netlist's area at 53% utilization. It gave a core of 178.416 x 140.130 um (die 180.576 x 142.290 um), with 4,470.6 um2 of cells and 8,778 um2 of macros. The banks stand in facing pairs (MY then R0) with 10 um pin channels, the map pair faces across its street at the north-east, and the pillar table (R0) sits at the south-east. All 246 signal pins are on M4 on the west edge, ``in_*`` on the southern half and ``out_*`` on the northern half. The chains hold 311 to 312 flops (4,981 in all).

Timing
------

The first placement missed setup by 1,609 ps on paths from ``scan_en`` into every scan flop, because the stock repair strung the enable's buffers in series about 50 deep. ``scan_en`` changes only between shift and capture, at the tester's 10 ns clock, so the flow's own SDC gives it a multicycle of 10 cycles (with its reason) and the stitcher builds the enable's buffer tree by location. Sign-off holds ``scan_en`` constant in every mode, so its mode files carry no such exception.

A second finding was that ORFS's ``write_sdc`` drops every ``set_timing_derate``, so later stages ran without OCV. The flow now reads ``derate.sdc`` again each time a stage loads.

=================================  ==============  ==========
figure                             first run       after fix
=================================  ==============  ==========
setup WNS at SS                    -1,609 ps       +67.3 ps
setup TNS at SS                    -2,876 ns       0
hold WNS at FF (before the tree)   -16.2 ps        -14.8 ps
SLVT share                         not measured    14.6%
=================================  ==============  ==========

The worst path after the fix runs from ``u_encode_sequencer.staging_remaining[5]`` to the chip enable of ``u_point_bank_2``, 12 logic levels and 2 buffers. A second placement of the same netlist gave +10.6 ps on a different path from the same start register, so placement spread is tens of picoseconds and the encode sequencer holds the thinnest margin.

A later check of this database found 3,302 supply pins of repair buffers on no supply net. Supplies are now connected again before detailed placement (``flow/lib/connect_supplies.tcl``), and CI's placed check fails on any such pin.

Not run here: clock tree, routing, power.
