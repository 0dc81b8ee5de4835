End-to-end run 02: ``make signoff --record`` after the station fix (interim)
==========================================================================

A clean clone of commit ``d56a928``, placed beside the lock so that sign-off's ``lock`` check compares, with ``build/`` a link to an empty folder, ran ``SIGNOFF_FLAGS=--record make signoff`` from 10:03:45 UTC. It is the first run to build the top with its spare clusters and with the deeper north stations, and the first to record the partition with spares. Flows were pinned at 8 threads (the RCS-gate ECO partition at 4). Until 10:53 CI ran beside it, and a metal-ECO routing trial on 3 threads ran beside it later. The checkout did not move, and no step was started by hand.

This record was written while the run was still going, at 14:50. It gives the steps that had ended and where the others stood. The run cannot end within the session that started it, because each level's detailed routing took about twice as long as in release run 03, so its top, the RCS-gate top, their sign-offs and the own checks on them have no result here.

=====================  ========  ========  ===========================================================
step                   start     wall      result
=====================  ========  ========  ===========================================================
partition_gds          10:03:45  119 min   PASS: synthesis to GDS, repair round, views
signoff_partition      12:02:26  41 min    SIGNOFF PASS pfe_sector, 28 passed, ``record`` written
scan_partition         12:43:47  2 min     PASS: 16 chains
floorplan_partition    12:45:47  8 s       PASS
eco_partition_gds      12:02:26  running   ECO stage done (975 spares unchanged); repair round routing again after DRT-1231
top_gds                12:02:26  running   base flow routed clean; first repair round routing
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

That route took 66 minutes (release run 03: 633, 9, 0 in about 25). The first pass's markers were mostly end-of-line keep-out and shorts on M2 and M3 (3,210 and 1,273 on M2). The first repair round added or resized 38 cells and rerouted 78 nets, and was routing when this record was written.

What is open
------------

The top's repair rounds, its sign-off, the RCS-gate ECO partition's sign-off, the ECO top and its sign-off, and every own check on the new top (flat timing in every mode, ingress probe and four-state run on the routed netlists, scan shift, idle power, SLVT share, placement checks, hold census, hand-off views) have no result from this run. The top's figures in ``runs/signoff.csv`` are still release 1.0's. The markers of the first detailed-routing pass, at both levels, were not examined by place; a run of the same commit that ends is needed before the cause is worth chasing.
