End-to-end run: ``make signoff`` from a clean checkout
======================================================

A clean clone of the repository at commit ``05a231d``, with ``build/`` a link to an empty folder,
ran ``SIGNOFF_FLAGS=--record make signoff`` (``scripts/signoff_all.sh``) from 16:26:19 UTC, with
the flows pinned at 8 threads (the ECO partition at 4) and the sign-off runs at 3 threads beside
the builds. ``--record`` writes each sign-off run's figures into ``runs/signoff.csv``, which a
release run compares with; the ECO levels had no rows before. The clone lay outside the project's
usual place, so sign-off's ``lock`` check had nothing to compare with and said N/A; in the
project's place it passes on the same files.

The run is not one run of one commit. Its checkout was moved forward twice while it ran, each time
to a commit that changed only files that the run had not yet read:

================  ====================  ==========================================================================
time (UTC)        to commit             what changed, and where the run stood
================  ====================  ==========================================================================
17:32             ``0323bcc``           ECO top stage and its sign-off configuration, CI, own tests, drop-map script; the top was routing
17:58             ``67f347f``           the top's repair round reads the constraints again (the setup miss of top run 08's round); neither level's repair round had begun, and the partition's settings leave the new step off
19:39             ``00fae02``           the top gets a second repair round; the run was stopped before its sign-off phase, see below
================  ====================  ==========================================================================

Build phase (first run, commits ``05a231d`` to ``67f347f``)
-----------------------------------------------------------

=====================  ========  =======  ==================================================================
step                   start     wall     result
=====================  ========  =======  ==================================================================
partition_gds          16:26:19  49 min   PASS: synthesis to GDS, repair round, views (8 threads)
top_gds                17:15:44  143 min  PASS: top to GDS against those views, one repair round (8 threads)
signoff_partition      17:15:44  27 min   SIGNOFF PASS pfe_sector, 27 passed (lock and record N/A)
scan_partition         17:42:52  1 min    PASS, 16 chains of 310 to 311 flops
floorplan_partition    17:43:50  5 s      PASS
eco_partition_gds      17:15:44  86 min   PASS: ECO stage, its repair round and views (4 threads)
signoff_eco_partition  18:41:24  24 min   SIGNOFF PASS pfe_sector_eco, 28 passed (lock and record N/A)
=====================  ========  =======  ==================================================================

The partition came out bit for bit as partition run 05: its netlist, abstract and slow and fast
timing views have the md5 sums of run 05's. The ECO partition gave the same sign-off figures as
the ECO run in the working build (``runs/pfe_sector_eco-01.rst``). The top's first repair round
stopped once at DRT-1231 (``u_station_1.u_fifo.storage[6][57]/D``, as in top run 08) and routed
clean after its retry.

Second repair round and sign-off phase
--------------------------------------

At 19:39 the first run was stopped as it entered its sign-off phase (its processes ended by their
ids), the first round's results were renamed to the variant ``repair_1``, and the checkout moved
to ``00fae02``, which adds the second round. The second round ran at 14 threads, not 8, to save
time; then ``SIGNOFF_ALL_FROM=checks SIGNOFF_FLAGS=--record make signoff`` ran the sign-off phase
on the databases of the first run and the second round.

=====================  ========  =======  ==================================================================
step                   start     wall     result
=====================  ========  =======  ==================================================================
second repair round    19:39:12  24 min   routed clean without a retry: 6 buffers for slew and long wires, 2 cells swapped to a faster Vt for setup, 2 hold buffers
eco_top_gds            20:03:45  4 min    PASS: the ECO top's database equals the frozen top's byte for byte
signoff_top            20:03:45  39 min   SIGNOFF PASS kilifi_pfe, 28 passed (lock, frozen, record N/A)
scan_top               20:42:22  2 min    PASS, 136 chains and links
flat_timing            20:44:44  5 min    PASS: setup +7.3 ps at SS, hold +5.1 ps at FF, in every mode
=====================  ========  =======  ==================================================================

Beside them, ``signoff_eco_top`` (20:07:47 to 20:59, SIGNOFF PASS), ``eco_changes`` and
``eco_floorplan`` (PASS) ran. When these figures were committed (21:0x UTC), ``idle_power``,
and the steps after them (hold buffers, SLVT share, placement checks on the routed databases, the
ECO's idle power and SLVT share, and the own tests) were still running; their results are not in
this record. ``scan_eco_partition`` passed (16 chains of 318 flops) and ``flat_timing_eco`` passed:
setup +2.6 ps at SS (``npu_ready``), hold +5.1 ps at FF, boundary at least +184.7 ps setup and
+43.2 ps hold in func, skew into the partitions at FF up to 37.7 ps.

The verdict lines::

    SIGNOFF PASS pfe_sector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfe_sector_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kilifi_pfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kilifi_pfe_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Top figures (``build/signoff_top``): setup +10.8 ps at SS, hold +4.8 ps at FF, clock latency 581,
434 and 353 ps at SS, TT and FF, port skew 29.5 ps, worst clock slew at TT 51.6 ps, static IR drop
1.82% on VSS and 1.77% on VDD (12.7 mV, estimate), DRC 0 beyond the kit's stock markers, mutants
100% and 95%, coverage 100%, power 354.4 mW (estimate). The first round had left the top at
+1.1 ps of setup and +1.2 ps of hold as the second round read them on its start.

Excerpt of the top's ``ir`` report (``build/signoff_top/ir/VSS.log`` and ``VDD.log``)::

    VSS  Average IR drop  : 1.35e-03 V   Worstcase IR drop: 1.27e-02 V   Percentage drop  : 1.82 %
    VDD  Average IR drop  : 1.46e-03 V   Worstcase IR drop: 1.24e-02 V   Percentage drop  : 1.77 %

The worst pins are the partitions' own supply connections, which the top's check takes as one
point each; the drop maps (``runs/kilifi_pfe-ir-vdd.png``, ``runs/kilifi_pfe-ir-vss.png``, written
by ``make ir-maps`` from this run) show the spine's cells, with those points at the partitions'
centres.

Flat timing (``build/flat_timing``), func mode, slack through the partitions' functional pins
(setup at SS, hold at FF, ps) and clock skew at FF into and out of each partition::

    instance      setup in  setup out    hold in   hold out   skew in  skew out
    u_sector_0       357.3      327.8       57.2       44.0      35.1       4.9
    u_sector_1       181.8      396.3       47.8       44.6      17.0      10.1
    u_sector_2       180.6      384.6       52.9       44.9      22.1      14.0
    u_sector_3       301.8      401.6       46.0       44.1      27.0      17.4

In shift mode the hold slack through the scan pins is at least 32.6 ps in and 68.1 ps out.

