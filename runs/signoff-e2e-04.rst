End-to-end run 04: ``make signoff --record`` of the station fix with the new repair rounds
==========================================================================================

A clean clone of commit ``99e1853``, placed beside the lock so that sign-off's ``lock`` check compares, with ``build/`` a link to an empty folder, ran ``SIGNOFF_FLAGS=--record make signoff`` from 05:34:40 UTC. Nothing was started by hand in it, and the checkout did not move. Beside it ran only the drawing of the layout pictures and the top's drop maps from its databases, once the top was built (``make pictures`` and ``make ir-maps`` into a folder outside the clone, 15 s and a few seconds); no CI ran beside it, since the code had not changed since CI's last pass. Thread counts were the script's: the partition and the top on 8 threads (the top's second repair round on 14), the RCS-gate partition on 4, sign-off runs on 3 to 8. The code is that of commit ``5744467`` (``99e1853`` changed only records and the README): the station fix without spares, and the top's repair rounds that keep their slew repair off setup-critical nets and repair setup only by Vt swaps, sizing and pin swaps, at a 20 ps margin.

It signed every level off: all four sign-off runs ended SIGNOFF PASS, each with its ``lock`` check passed and its ``record`` check writing its figures, and every own step passed on the final routed databases of both designs. The steps, from the script's timeline (UTC):

=====================  ========  ========  ===========================================================
step                   start     wall      result
=====================  ========  ========  ===========================================================
partition_gds          05:34:40  77 min    PASS: synthesis to GDS, repair round, views
signoff_partition      06:51:17  34 min    SIGNOFF PASS pfe_sector, 28 passed, ``record`` written
scan_partition         07:24:50  2 min     PASS: 16 chains of 310 or 311 flops
floorplan_partition    07:26:46  5 s       PASS
eco_partition_gds      06:51:17  102 min   PASS: ECO stage, repair round (no DRT-1231), views
signoff_eco_partition  08:33:36  31 min    SIGNOFF PASS pfe_sector_eco, 29 passed
top_gds                06:51:17  157 min   PASS: base flow, two repair rounds and their clean-up steps
signoff_top            09:28:06  50 min    SIGNOFF PASS kilifi_pfe, 29 passed
scan_top               09:28:06  4 min     PASS: 8 chains of 1,054 or 1,055 flops (8,433), every link
fourstate_gates        09:32:06  29 min    PASS, on the final routed netlists
ingress_gates          10:01:04  68 s      PASS: 8, 9, 9 and 8 cycles (sectors 0 to 3)
flat_timing            10:02:12  8 min     PASS: setup +12.0 ps at SS, hold +5.1 ps at FF, every mode
idle_power             10:10:03  38 min    PASS: 2.79%
hold_buffers           10:47:40  40 s      PASS: census by class, none unclassified
vt_share               10:48:20  4 s       PASS: SLVT 5.9% partition, 4.0% top, 5.4% flat
placed_final           10:48:24  4 min     PASS, both routed databases
handoff                10:52:33  8 min     PASS: 17 files, six SDC files read back
eco_top_gds            09:28:06  5 min     PASS: the frozen top with the ECO partition's views
signoff_eco_top        09:33:18  77 min    SIGNOFF PASS kilifi_pfe_eco, 30 passed
eco_changes            09:33:18  11 s      PASS
eco_floorplan          09:33:29  7 s       PASS
scan_eco_partition     09:33:36  92 s      PASS: 16 chains of 318 or 319 flops
fourstate_gates_eco    09:35:08  29 min    PASS
ingress_gates_eco      10:04:15  84 s      PASS: 8, 9, 9 and 8 cycles
flat_timing_eco        10:05:39  12 min    PASS: setup +6.5 ps at SS, hold +5.1 ps at FF, every mode
idle_power_eco         10:17:23  36 min    PASS: 2.77%
vt_share_eco           10:53:52  4 s       PASS: SLVT 6.0% partition, 4.0% top, 5.5% flat
placed_final_eco       10:53:56  4 min     PASS, both routed databases
handoff_eco            10:58:09  8 min     PASS: 17 files, six SDC files read back
own_tests              11:06:38  142 s     PASS, on the frozen tree and the ECO's copy
=====================  ========  ========  ===========================================================

The run ended at 11:09:00, 5 h 34 min after it started, with the script's summary ``30 passed, 0 open, 0 failed`` and exit status 0. The verdict lines::

    SIGNOFF PASS pfe_sector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfe_sector_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kilifi_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kilifi_pfe_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable without ``--release``: each run wrote its figures to ``runs/signoff.csv`` instead of comparing them (15 at the partitions, 21 at the tops), and the file came out unchanged, since every figure equals the committed one.

The partition
-------------

The partition's build took 77 minutes and repeated end-to-end run 03's to the marker: detailed routing from 9,792 markers after the first pass (then 1,133, 773, 6, 1, 1, 0), a repair round of 135 cells (4 slew buffers, one Vt swap, 130 hold buffers) with 272 nets rerouted, clean in its own passes (226, 22, 17, 3, 3, 0). Its sign-off figures are release run 03's: setup +12.0 ps at SS, hold +10.0 ps at FF, die 25,663 um2, 32,592 cells at synthesis and 28,898 at the size check, wire 181,208 um, cell area 4,678.6 um2, 86.18 mW at TT (estimate), static IR drop 0.39% (2.7 mV, estimate), port skew 12.6 ps at SS, clock slew 22.8 ps at TT, mutants 90% and 100% (control), coverage 100% of lines and branches, 16,446 encode cycles and a scatter interval of 2.00 cycles on its bench. Its ``record`` check wrote the same figures that ``runs/signoff.csv`` held. Its scan shift run passed all 16 chains, and the floorplan check passed.

The RCS-gate partition
----------------------

The ECO stage and the repair round repeated end-to-end run 03's: the ECO routed clean from 5,327 markers, and the round changed 37 cells and rerouted 77 nets without a stop at ``DRT-1231`` (635, 74, 47, 13, 2, 2, 0 markers). The lane took 102 minutes on 4 threads beside the top's build. Setup +6.5 ps at SS, hold +10.0 ps at FF, 751 cells added, 1 removed, 16 resized, 5 moved and 1,325 nets rerouted (goals met), 33,645 cells at synthesis, 86.36 mW (estimate), 15,271 encode cycles: release run 03's figures again. The change list and the floorplan check (macros at the frozen floorplan's places) passed, and its scan shift run passed 16 chains.

The top
-------

The top's base flow repeated end-to-end run 03's: spine 36.72 um for 6,078.6 um2 of spine cells at 55% (``FLW-0731``), die 399.600 x 303.210 um, global routing without overflow at setup +29.5 ps and hold +9.1 ps on the flow's estimate, and detailed routing in 55 minutes from 11,334 markers after the first pass (then 1,191, 644, 10, 0). The two repair rounds are the new ones:

- The first round started from +10.82 ps setup and +2.78 ps hold on the extracted base. Its slew repair held off 118 nets on the worst paths of 29 endpoints below 40 ps of setup slack (none reached 320 ps), and split 25 other nets (6 slew misses, 19 long wires). Its setup repair found 17 endpoints below the 20 ps margin and swapped four cells to SLVT, sized one up and swapped the pins of one. It added 6 hold buffers and moved ``u_egress_3.capture_valid`` to a clock leaf 62.5 um nearer. 36 cells changed and 75 nets were rerouted (694, 129, 127, 0 markers); the clean-up step had nothing to do (``FLW-0790``).
- The second round, on the first one's extracted result, started from +24.53 ps setup and +2.73 ps hold. It held off 100 nets on the paths of 20 endpoints, found no setup violation (``RSZ-0098``), and added one hold buffer: 1 cell, 2 nets rerouted (52, 52, 52, 1, 1, 0 markers), and its clean-up step had nothing to do.

The top was built in 157 minutes. Both rounds made the same changes as top run 11, which had run them on end-to-end run 03's routed base.

The top's sign-off
------------------

It ran from 09:28:06 to 10:18:07 on 8 jobs, beside the top's own checks::

    SIGNOFF PASS kilifi_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +25.0 ps at SS in ``func`` (``npu_ready`` to ``u_merge.skid_data[117]``, through the NAND2x2 in SLVT that the first round chose), hold +5.2 ps at FF (``u_egress_2.u_fifo.storage[3][52]/SI``, behind the second round's hold buffer), DRC with no marker (258 rules on 248 windows), routing clean (0 of 46,668 nets open), static IR drop 1.93% on VDD and 1.92% on VSS (13.5 and 13.4 mV, estimate), port skew 21.9 ps at SS (47 ps limit; 374 port registers, mean arrival 565 ps), clock slew 59.2 ps at TT (limit 60 ps, on the moved register ``u_egress_3.capture_valid``), worst data slew 251.6 ps at SS (limit 320 ps), 354.4 mW at TT (estimate), 41,685 cells at synthesis, 46,240 placed and 38,311 at the size check, 8,433 registers, wire 318,108 um, coverage 100% of 1,008 lines and 547 branches, mutants 100% (30 of 30) and 95% (19 of 20 control; the survivor is ``u_encode_sequencer.lookup`` in the condition of ``free_pillar``), grid out 18,060 cycles on the workload and 31,783 at worst, and the bench's rate run 1,013, 1,009, 1,009 and 1,013 cycles for 512 back-to-back detections of sectors 0 to 3 at ``dsp_*`` (limit 1,022). The ``record`` check wrote the top's 21 figures into ``runs/signoff.csv``; they equal the rows that top run 11 had written. These are top run 11's figures: the two runs' rounds made the same changes on the same base.

Flat timing
-----------

``make flat-timing`` (both levels' extracted netlists, the partition's in every instance) passed in ``func``, ``shift`` and ``capture``: setup +12.0 ps at SS, now inside ``u_sector_1`` (the encode sequencer's word-queue read pointer to ``map_write_word[28]``), hold +5.1 ps at FF (``u_egress_2.u_fifo.storage[3][52]/SI``). At the partition boundaries in ``func``, setup at least +224.3 ps and hold at least +42.0 ps, clock skew at FF from the spine to the partitions' port registers 9.5 to 26.8 ps going in and 0.3 to 14.9 ps coming out (40 ps budget); in ``shift`` the scan links into the partitions meet hold by at least 38.2 ps. With the RCS-gate partition in every instance: setup +6.5 ps (inside ``u_sector_1``, the input FIFO's read pointer to ``u_config.rcs_thresholds[69]``), hold +5.1 ps, boundary at least +228.3 ps setup and +44.2 ps hold, skew at FF up to 29.5 ps.

The RCS-gate top
----------------

``eco-top`` found the two abstracts equal and wrote the ECO top, the frozen top's database with the RCS-gate partition's views. Its sign-off ran from 09:33:18 to 10:50:27 on 5 jobs, beside the top's sign-off and both designs' checks, most of it in DRC::

    SIGNOFF PASS kilifi_pfe_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``[frozen]`` against the frozen top: ports, netlist, placement, clock tree, pins and pin order, 0 changes. Setup +25.0 ps at SS and hold +5.2 ps at FF on the same paths as the frozen top, static IR drop 1.94% on VDD and 1.92% on VSS (13.6 and 13.4 mV, estimate), 355.1 mW at TT (estimate), clock arrival at the port registers 565, 420 and 341 ps at SS, TT and FF, as in the frozen top, and the same rate run and grid-out figures. Its ``record`` check wrote 21 figures, equal to the committed rows.

Own checks
----------

Both designs, on the final routed databases:

- scan shift: the top's 8 chains of 1,054 or 1,055 flops (8,433) and every link into the partitions (136 items); the partition's 16 chains of 310 or 311 flops, the RCS-gate partition's of 318 or 319.
- four-state run and ingress probe on the flat routed netlists: PASS, 8, 9, 9 and 8 cycles from capture to the partition port register for sectors 0 to 3 (limit 10), for both designs.
- idle power from gate-level activity: 2.79% (2.00 of 71.80 mW, estimate); the RCS-gate design 2.77% (2.01 of 72.79 mW).
- hold-buffer census: 4,412 at the top (2,076 scan links, 1,612 boundary receivers, 488 port, 236 internal), 2,016 in the partition (881 scan links, 432 boundary receivers, 703 internal), none unclassified.
- SLVT share: 5.9% in the partition, 4.0% at the top, 5.4% flat (RCS-gate design 6.0%, 4.0%, 5.5%; limit 28%).
- placement checks on the routed databases, the RCS-gate ECO's change list (751 cells added, 1 removed, 16 resized, 5 moved) and its floorplan check (macros at the frozen floorplan's places): PASS.
- hand-off views: 17 files for each design, with every SDC file read back on its netlist.
- own tests, on the frozen tree and on the ECO's copy of it (``make eco-tree && ECO=1 tests/run_all.sh``): PASS.

What is open
------------

- The top's clock slew at TT is 59.2 ps against a limit of 60 ps, on the clock pin of the register that the first repair round moves (``u_egress_3.capture_valid``).
- The top's detailed routing took 55 minutes from 11,334 markers after its first pass, against about 25 minutes from 633 in release run 03; the cause of the difference is not known.
- This run is not a release: it ran with ``--record``, not ``--release``.
