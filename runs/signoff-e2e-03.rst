End-to-end run 03: ``make signoff --record`` of the station fix, without spares (interim)
========================================================================================

A clean clone of commit ``5875280``, placed beside the lock so that sign-off's ``lock`` check compares, with ``build/`` a link to an empty folder, ran ``SIGNOFF_FLAGS=--record make signoff`` from 17:34:05 UTC. Nothing was started by hand in it, and the checkout did not move. Thread counts were the script's: the partition and the top on 8 threads (the top's second repair round on 14), the RCS-gate partition on 4, sign-off runs on 3 to 8. CI (``.ci/run`` on a clean clone of the same commit, empty HOME) ran beside the partition's build from 17:34 to 18:06.

It is the first full run at the station fix with the spare clusters left out of the build (``SPARES`` unset, so 0): the partition's inputs are release 1.0's, and the top is built from the station-fix RTL. It is also the first in which the top's sign-off starts as soon as the top is built, beside the top's own checks, and the RCS-gate top as soon as both its inputs exist.

This record was written at 22:55, while the run was still going: the RCS-gate top's sign-off was in its DRC (77 of 248 windows at 22:49) and could not end, with the steps after it, before the session had to end. Every figure below comes from a step that had ended or from the reports that the running sign-off had already written. The steps and their results at that time, from the script's timeline (UTC):

=====================  ========  ========  ===========================================================
step                   start     wall      result
=====================  ========  ========  ===========================================================
partition_gds          17:34:05  81 min    PASS: synthesis to GDS, repair round, views
signoff_partition      18:55:04  32 min    SIGNOFF PASS pfe_sector, 28 passed, ``record`` written
scan_partition         19:26:51  2 min     PASS: 16 chains of 310 or 311 flops
floorplan_partition    19:28:53  9 s       PASS
eco_partition_gds      18:55:04  109 min   PASS: ECO stage, repair round (no DRT-1231), views
signoff_eco_partition  20:44:15  34 min    SIGNOFF PASS pfe_sector_eco, 29 passed
top_gds                18:55:04  172 min   PASS: base flow, two repair rounds and their clean-up steps
signoff_top            21:46:50  56 min    SIGNOFF FAIL kilifi_pfe: 28 passed; failed: slack (-29.8 ps)
scan_top               21:46:50  5 min     PASS: 8 chains of 1,054 or 1,055 flops (8,433), every link
fourstate_gates        21:51:30  24 min    PASS, on the final routed netlists
ingress_gates          22:19:38  1 min     PASS: 8, 9, 9 and 8 cycles (sectors 0 to 3)
flat_timing            22:20:55  8 min     FAIL: setup -36.3 ps at SS in func (``npu_ready``), hold +5.2 ps at FF
idle_power             22:28:54  running
eco_top_gds            21:46:53  6 min     PASS: the frozen top with the ECO partition's views, byte for byte the frozen top's database
signoff_eco_top        21:53:22  running   the same top; its timing is the top's
eco_changes            21:53:22  12 s      PASS
eco_floorplan          21:53:34  8 s       PASS
scan_eco_partition     21:53:42  2 min     PASS: 16 chains of 318 or 319 flops
fourstate_gates_eco    21:55:44  30 min    PASS
ingress_gates_eco      22:25:28  1 min     PASS: 8, 9, 9 and 8 cycles
flat_timing_eco        22:26:44  13 min    FAIL: setup -39.9 ps at SS in func (``npu_ready``), hold +5.2 ps at FF
=====================  ========  ========  ===========================================================

Not reached at the time of writing: the top's hold-buffer census, SLVT share, placement checks and hand-off views, the same steps of the ECO, and the own tests that end the run.

The partition
-------------

The partition's build took 81 minutes, the first 32 beside CI. Its detailed route took 33 minutes (9,792 markers after the first pass, then 1,133, 773 and down to 0), and its repair round changed 135 cells and rerouted 272 nets, clean in its own passes (226, 22, 17, 3, 3, 0). Its sign-off figures are those of release run 03 to the last digit given there::

    SIGNOFF PASS pfe_sector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup +12.0 ps at SS, hold +10.0 ps at FF, die 25,663 um2, 32,592 cells at synthesis and 28,898 at the size check, wire 181,208 um, cell area 4,678.6 um2, 86.18 mW at TT (estimate), static IR drop 0.39% (2.7 mV, estimate), port skew 12.6 ps at SS, clock slew 22.8 ps at TT, mutants 90% and 100% (control), coverage 100% of lines and branches, 16,446 encode cycles on its bench. Without ``--release``, the ``record`` check wrote the partition's 15 figures into ``runs/signoff.csv``, in place of end-to-end run 02's figures for the partition with spares. Its scan shift run passed all 16 chains, and the floorplan check passed.

The RCS-gate partition
----------------------

On the partition without spares, the ECO stage created 672 cells (128 flops), swept one, and routed clean (5,327 markers after the first pass, then down to 0). Its repair round changed 37 cells and rerouted 77 nets, without a stop at DRT-1231, and routed clean (635, 74, 47, 13, 2, 2, 0). The lane took 109 minutes on 4 threads, beside the top's build::

    SIGNOFF PASS pfe_sector_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +6.5 ps at SS, hold +10.0 ps at FF, 751 cells added, 1 removed, 16 resized, 5 moved and 1,325 nets rerouted (goals met), 33,645 cells at synthesis, 86.36 mW (estimate) and 15,271 encode cycles: release run 03's figures again.

The top
-------

The top was built from the station-fix RTL against the partition's final views. The floorplan sized the spine at 36.72 um for 6,078.6 um2 of spine cells at 55% (``FLW-0731``), and the die at 399.600 x 303.210 um, as in end-to-end run 02. Global routing had no overflow (M3 at 35% of its resource), with setup +29.5 ps and hold +9.1 ps on the flow's estimate. Detailed routing took 58 minutes::

    [INFO DRT-0199]   Number of violations = 11334.
    [INFO DRT-0199]   Number of violations = 1191.
    [INFO DRT-0199]   Number of violations = 644.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

So the top's first pass holds about as many markers without spares (11,334) as end-to-end run 02's top with them (12,153), against 633 for release 1.0's top: the spares are not what slowed the top's routing; the station-fix top is. Most are again end-of-line keep-out, shorts and spacing on M2 and M3 (3,195 end-of-line keep-out and 1,193 shorts on M2). Where they sit was not examined. The first repair round moved one register to a nearer clock leaf (``u_egress_3.capture_valid``, 62.5 um), changed 32 cells and rerouted 66 nets (706, 128, 127, 0 markers; its clean-up step had nothing to do, ``FLW-0790``). The second round, on 14 threads, added one buffer for a slew miss and one hold buffer (``u_egress_2.u_fifo.storage[3][52]/SI``), rerouted 4 nets (90, 52, 52, 1, 1, 0 markers) and its clean-up step had nothing to do. Its timing repair reported no setup violation (``RSZ-0098``), although the round's own re-read of the constraints on the extracted parasitics had just reported a worst setup slack of -7.31 ps, against a margin of 10 ps (the first round had started from +10.82 ps).

The top's sign-off
------------------

It ended at 22:42:53::

    SIGNOFF FAIL kilifi_pfe (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

``slack``: -29.8 ps at SS in ``func``, 25 of 17,149 endpoints miss, by 510.1 ps in all. Every other check passed: DRC with no marker, routing, static IR drop 1.93% (13.5 mV, estimate), port skew 21.9 ps at SS (47 ps limit), clock slew 59.2 ps at TT (60 ps limit), 354.4 mW at TT (estimate), 41,685 cells at synthesis and 38,311 at the size check, 8,433 registers, wire 318,111 um, coverage 100% of lines and branches, mutants 100% and 95% (control), and the bench's rate run 1,013, 1,009, 1,009 and 1,013 cycles for 512 back-to-back detections of sectors 0 to 3 (limit 1,022). Its ``record`` check wrote the top's 21 figures into the clone's ``runs/signoff.csv``; they are not committed, since the run did not sign the top off, so the committed top rows stay those of the sign-off started by hand on end-to-end run 02's top. In ``func`` at SS the report lists five violated paths, all from ``npu_ready`` into the egress merge's skid register (``u_merge.skid_data[129]``, ``[123]``, ``[134]``, ``[111]``, ``[133]``). The worst::

    npu_ready (in), input external delay 380.0 ps from the reference pin's clock at 605.5 ps
    hold4943/Y (BUFx2) +28.4   input74/Y (BUFx2) +23.2   hold4944/Y (BUFx2) +38.4
    _42600_ (NOR2x2) -> _42601_ (XNOR2x2) -> place3903 (BUFx24) -> load_slew9331, load_slew9349 (BUFx16f, 67 loads)
    -> _42647_ (NAND2x1) +112.3 -> _42648_ (OA21x2) -> u_merge.skid_data[129]/D at 1,433.3 ps
    required 1,403.4 ps (merge clock at 517.7 ps + 940, less 30 uncertainty and 24.3 setup): slack -29.8 ps

The port budget counts from the register clock pin nearest the mean arrival, which sign-off finds at ``u_station_2.u_fifo.storage[3][61]/CLK`` (605.5 ps), while the merge's skid register is clocked at 517.7 ps: 88 ps of the period go to that difference. Hold is +5.2 ps at FF in every mode, setup is met at TT and FF and in ``shift`` and ``capture`` (+5.4 ns at SS). 

Where the path lost its slack was read from the top's three databases after the run's top step had ended. The slew buffers ``load_slew9331`` and ``load_slew9349`` (BUFx16f, about 40 ps each) stand in a chain on the 67-load net that ``npu_ready``'s XNOR2 drives through ``place3903``: the base database has neither, the first round's has the first, the second round's both. Each came from its round's ``repair_design``, and each round's ``repair_timing`` then found no setup violation, after ``EST-0027`` warnings that it had no estimated parasitics and used wire-load models, so it judged the new nets without their wires. The path went from +10.8 ps before the first round to -7.3 ps before the second and -29.8 ps after it. A probe outside the project read the routed top with both corners, as the round does, and the project's constraints: it chose sign-off's reference pin (``u_station_2.u_fifo.storage[3][61]``) and gave the same -29.8 ps, so the reference pin is not the cause. In front of the path, the hold buffers ``hold4943`` and ``hold4944`` (67 ps together) serve ``npu_ready``'s other loads, ``u_merge.npu_data``, whose hold at FF is +11.0 ps. End-to-end run 02's top, built from the same RTL with spares, had +43.7 ps on this check.

The RCS-gate top
----------------

``eco-top`` found the two abstracts equal, as in release run 03 (in end-to-end run 02, with spares, they differed in their implant-layer obstructions), and wrote the ECO top, whose database equals the frozen top's byte for byte. Its sign-off runs on the same top with the ECO partition's views, and its timing report shows the same -29.8 ps path, so ``kilifi_pfe_eco`` fails with it.

Flat timing
-----------

``make flat-timing`` (both levels' extracted netlists, every instance) failed in ``func`` at SS: worst setup -36.3 ps, ``npu_ready`` to ``u_merge.skid_data[129]``, as in sign-off; with the RCS-gate partition in every instance, -39.9 ps on the same path. Hold is +5.2 ps at FF in every mode, and every partition boundary meets setup by at least 224.4 ps and hold by at least 42.0 ps (``func``); in ``shift`` the scan links into the partitions meet hold by at least 38.2 ps.

What is open
------------

- The top misses setup on ``npu_ready``'s paths into the merge's skid register (-29.8 ps in sign-off, -36.3 ps flat), so neither top is signed off at the station fix. Each repair round's slew repair put a buffer on the path that its setup repair then judged without parasitics. The next step is a round whose setup repair sees the nets that its own ``repair_design`` made (extracted or estimated before ``repair_timing``), on the routed top, then one clean ``make signoff`` that ends.
- The top's first detailed-routing pass starts from 11,334 markers without spares, so the spares did not cause end-to-end run 02's long top routing; it comes with the station-fix top. Where the markers sit was not examined.
- The RCS-gate top's sign-off verdict and the checks still running or not started at the stop (idle power of both designs, hold census, SLVT share, placement checks, hand-off views, own tests) have no result from this run. The clock slew at TT, 59.2 ps against a limit of 60 ps, has 0.8 ps left.
