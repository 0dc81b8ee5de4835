End-to-end run 02: ``make signoff --record`` after the station fix (interim)
============================================================================

A clean clone of commit ``d56a928``, placed beside the lock so that sign-off's ``lock`` check compares, with ``build/`` a link to an empty folder, ran ``SIGNOFF_FLAGS=--record make signoff`` from 10:03:45 UTC. It is the first run to build the top with its spare clusters and with the deeper north stations, and the first to record the partition with spares. Flows were pinned at 8 threads (the RCS-gate ECO partition at 4). Until 10:53 CI ran beside it, and a metal-ECO routing trial on 3 threads ran beside it later. The checkout did not move, and no step was started by hand.

This record was written while the run was still going, at 16:40. The run cannot end within the session that started it, because each level's detailed routing took about twice as long as in release run 03: ``make signoff`` starts the top's sign-off only when the RCS-gate partition's lane has ended, and that lane's repair round alone took nearly four hours. So the top's sign-off and the own checks on the top were started by hand at 15:20 on the run's routed top, beside the run, each in a folder of its own (below). The RCS-gate top and its sign-off have no result.

=====================  ========  ========  ===========================================================
step                   start     wall      result
=====================  ========  ========  ===========================================================
partition_gds          10:03:45  119 min   PASS: synthesis to GDS, repair round, views
signoff_partition      12:02:26  41 min    SIGNOFF PASS pfe_sector, 28 passed, ``record`` written
scan_partition         12:43:47  2 min     PASS: 16 chains
floorplan_partition    12:45:47  8 s       PASS
top_gds                12:02:26  194 min   PASS: base flow, two repair rounds and their clean-up steps
eco_partition_gds      12:02:26  232 min   PASS: ECO stage, repair round (DRT-1231 once, 649 markers cleared by the clean-up step in one pass), views
signoff_eco_partition  15:54:44  38 min    SIGNOFF FAIL pfe_sector_eco: goals (16,055 nets rerouted, at most 2,000); 28 passed
eco_top_gds            16:32:24  0 s       FAIL: the ECO partition's LEF differs from the frozen one (implant-layer obstructions)
=====================  ========  ========  ===========================================================

The partition
-------------

The partition is the one with spares of spares run 02, built again from its RTL, and its figures equal that run's: setup +7.1 ps at SS, hold +10.0 ps at FF, cell area 4,799 um2, 32,592 cells at synthesis, wire 182,641 um, 86.25 mW at TT (estimate). The verdict line::

    SIGNOFF PASS pfe_sector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the partition's 15 figures into ``runs/signoff.csv`` (committed), in place of the end-to-end run 01 figures of the partition without spares. Its detailed route took 49.5 minutes (10,336 markers after the first pass, then 2 or 3 for several passes), and the repair round routed twice, so the partition step took 119 minutes against 50 in release run 03.

The top
-------

The top was built from the station-fix RTL against the partition's final views. Synthesis gave 41,685 cells (39,307 in release 1.0), the floorplan sized the spine at 36.72 um (35.0) for 6,078.6 um2 of cells at 55%, and the die at 399.600 x 303.210 um. Global routing had no overflow, and repair there left setup at +16.2 ps (release run 03: +11.4 ps). Detailed routing started from far more markers than the top without spares, and converged::

    [INFO DRT-0199]   Number of violations = 12153.
    [INFO DRT-0199]   Number of violations = 1128.
    [INFO DRT-0199]   Number of violations = 629.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

That route took 66 minutes (release run 03: 633, 9, 0 in about 25). The first pass's markers were mostly end-of-line keep-out and shorts on M2 and M3 (3,210 and 1,273 on M2). The first repair round added or resized 38 cells and rerouted 78 nets (753, 129, 112, 0 markers), the second 1 cell and 2 nets (100, 68, 8, 8, 0), and neither clean-up step had anything to do (``FLW-0790``).

Hand-run sign-off and own checks on the routed top
--------------------------------------------------

These ran in the run's clone on its final top (``kilifi_pfe_final/.../repair``) and the partition's final views, started by hand at 15:20 beside the run:

``signoff run signoff/kilifi_pfe.toml -j 8 --record --out build/signoff_top_hand`` ended at 16:25::

    SIGNOFF PASS kilifi_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +43.7 ps at SS, hold +5.1 ps at FF, 52,101 timed endpoints, static IR drop 1.93% on VDD and 1.92% on VSS (13.5 mV, estimate), port skew 22.3 ps at SS (47 ps limit), worst clock slew at TT 47.6 ps (60 ps limit), 354.6 mW at TT (estimate), wire 318,090 um, 38,311 cells at the size check, 41,685 at synthesis, and the rate run's spans 1,013, 1,009, 1,009 and 1,013 cycles. Its DRC took 56 minutes. ``record`` wrote the top's figures into ``runs/signoff.csv`` (committed), so the top's rows now come from this hand-started run on run 02's top, not from a run of ``make signoff`` that ended.

==================  =======================================================================================
own check           result
==================  =======================================================================================
scan shift          PASS: 8 chains of 1,054 or 1,055 flops (8,433), every link; 57 spare flops off the chains
ingress probe       PASS on the routed netlists: 8, 9, 9 and 8 cycles (sectors 0 to 3)
flat timing         FAIL as the script stood at ``d56a928``: every mode stopped on 357 unclocked pins, the spare flops' clock pins (57 at the top, 75 in each partition), which the specification ties low. With the script of ``c2dcd37``, which lets only spare clock pins stand unclocked: PASS, setup +7.1 ps at SS, hold +5.1 ps at FF, boundary at least +140.7 ps setup and +40.0 ps hold (func), skew into the partitions at FF up to 31.9 ps
SLVT share          PASS: 5.9% partition, 4.0% top, 5.4% flat
placement checks    PASS on both routed databases, spares among them
hold-buffer census  PASS: 4,064 at the top (2,152 scan links, 1,273 boundary receivers, 435 port, 204 internal), 2,098 in the partition, none unclassified
four-state run      PASS on the routed netlists (34 minutes)
idle power          not reached
==================  =======================================================================================

The RCS-gate partition
----------------------

The ECO stage left every spare unchanged, and its repair round (148 cells added or resized, 340 nets) stopped once at DRT-1231 on ``u_config.poses[83]``. The retry routed from 13,108 markers down to 649, which the clean-up step then cleared in one pass (418 nets). Its sign-off failed one goal only::

    FAIL  goals        5 of 6 items passed
            fail nets_rerouted: 16055 (at most 2000)
    SIGNOFF FAIL pfe_sector_eco (not signed off): 28 passed; failed: goals

Setup was +7.5 ps and the bench gave 15,271 encode cycles, as before. Release run 03's ECO rerouted 1,325 nets. The retry after DRT-1231 is the likely cause, since it routed far more than the round's 345 nets, but that was not traced. The ECO top then stopped at once, because the ECO partition's abstract is no longer byte for byte the frozen one (``cmp`` in ``eco-top``): the two differ only in the extent of the implant and threshold-voltage obstructions (``LVTN`` and the like, 142.034 against 141.953 um tall), which the ECO's cells near the partition's north edge changed. The own checks of the ECO that need the ECO top failed with it.

What is open
------------

Idle power on the new top, the RCS-gate partition's sign-off (it failed its reroute goal), the RCS-gate top, its sign-off and the ECO's own checks, and the hand-off views have no passing result from this run. The ECO's figures in ``runs/signoff.csv`` are still those of the end-to-end run before release 1.0. The top's sign-off and own checks ran by hand beside the run, not as its steps, so one clean ``make signoff`` that ends is still needed. The markers of the first detailed-routing pass, at both levels, were not examined by place; the doubled routing time is the first thing to look at before the next full run, which must end within its session.
