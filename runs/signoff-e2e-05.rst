End-to-end run 05: ``make signoff --record`` with the boundary pins' setup uncertainty
======================================================================================

A clean clone of commit ``e3a396c``, placed beside the lock so that sign-off's ``lock`` check compares, with ``build/`` a link to an empty folder on a new machine, ran ``SIGNOFF_FLAGS=--record make signoff`` from 23:11:34 UTC. Nothing was started by hand in it, and the checkout did not move. Thread counts were the script's: the partition and the top on 8 threads (the top's second repair round on 14), the RCS-gate partition on 4, sign-off runs on 3 to 8. Beside it ran CI on a clean clone of the same commit (17 of 17 passed, 23:11:51 to 23:32:58), a placement of the top with the former constraints in CI's clone (to see whether the change moves the layout), the layout pictures (``make pictures`` into a folder outside the clone) and two timing reports on the routed top (below), each on 2 threads.

The change since end-to-end run 04 is in the top's constraints only. The partition ``clk`` pins and the clock pins of the spine registers that capture partition outputs carry a hold uncertainty of their own (50 ps, the clock's 10 ps plus the 40 ps boundary allowance). An uncertainty set on a pin takes the place of the clock's for both checks there, so with ``-hold`` alone these pins had been timed for setup with no uncertainty. They now carry the clock's 30 ps setup uncertainty as well. The flat-timing check removes both of the pins' uncertainties, so that they take the clock's again.

It signed every level off: all four sign-off runs ended SIGNOFF PASS, each with its ``lock`` check passed and its ``record`` check writing its figures, and every own step passed on the final routed databases of both designs. The steps, from the script's timeline (UTC):

=====================  ========  ========  ===========================================================
step                   start     wall      result
=====================  ========  ========  ===========================================================
partition_gds          23:11:34  65 min    PASS: synthesis to GDS, repair round, views
signoff_partition      00:16:30  25 min    SIGNOFF PASS pfe_sector, 28 passed, ``record`` written
scan_partition         00:41:14  47 s      PASS: 16 chains, 4,964 flops
floorplan_partition    00:42:01  3 s       PASS
eco_partition_gds      00:16:30  82 min    PASS: ECO stage, repair round (no DRT-1231), views
signoff_eco_partition  01:38:51  27 min    SIGNOFF PASS pfe_sector_eco, 29 passed
top_gds                00:16:30  129 min   PASS: base flow, two repair rounds and their clean-up steps
signoff_top            02:25:32  46 min    SIGNOFF PASS kilifi_pfe, 29 passed
scan_top               02:25:32  2 min     PASS: 8 chains, 8,433 flops, every link
fourstate_gates        02:27:45  17 min    PASS, on the final routed netlists
ingress_gates          02:44:19  52 s      PASS: 8, 9, 9 and 8 cycles (sectors 0 to 3)
flat_timing            02:45:11  7 min     PASS: setup +12.0 ps at SS, hold +5.3 ps at FF, every mode
idle_power             02:51:59  35 min    PASS: 2.81%
hold_buffers           03:26:36  36 s      PASS: census by class, none unclassified
vt_share               03:27:12  3 s       PASS: SLVT 5.9% partition, 4.0% top, 5.4% flat
placed_final           03:27:15  4 min     PASS, both routed databases
handoff                03:31:18  9 min     PASS: 17 files, six SDC files read back
eco_top_gds            02:25:37  4 min     PASS: the frozen top with the ECO partition's views
signoff_eco_top        02:29:23  82 min    SIGNOFF PASS kilifi_pfe_eco, 30 passed
eco_changes            02:29:23  7 s       PASS
eco_floorplan          02:29:30  4 s       PASS
scan_eco_partition     02:29:34  55 s      PASS: 16 chains, 5,092 flops
fourstate_gates_eco    02:30:29  17 min    PASS
ingress_gates_eco      02:47:40  58 s      PASS: 8, 9, 9 and 8 cycles
flat_timing_eco        02:48:38  11 min    PASS: setup +6.5 ps at SS, hold +5.3 ps at FF, every mode
idle_power_eco         02:59:52  34 min    PASS: 2.78%
vt_share_eco           03:34:16  5 s       PASS: SLVT 6.0% partition, 4.0% top, 5.5% flat
placed_final_eco       03:34:21  4 min     PASS, both routed databases
handoff_eco            03:38:32  9 min     PASS: 17 files, six SDC files read back
own_tests              03:51:40  130 s     PASS, on the frozen tree and the ECO's copy
=====================  ========  ========  ===========================================================

The run ended at 03:53:50, 4 h 42 min after it started, with the script's summary ``30 passed, 0 open, 0 failed``. The verdict lines::

    SIGNOFF PASS pfe_sector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfe_sector_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kilifi_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kilifi_pfe_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable without ``--release``: each run wrote its figures to ``runs/signoff.csv`` instead of comparing them. The partitions' rows came out unchanged; the tops' setup, hold, power, cell area and wire length changed with the new layout.

The partition
-------------

The partition's build took 65 minutes and repeated end-to-end run 04's to the marker: detailed routing from 9,792 markers after the first pass (then 1,133, 773, 6, 1, 1, 0), a repair round of 135 cells with 272 nets rerouted (226, 22, 17, 3, 3, 0). Its sign-off gave run 04's figures: setup +12.0 ps at SS, hold +10.0 ps at FF, 32,592 cells at synthesis and 28,898 at the size check, cell area 4,678.6 um2, wire 181,208 um, 86.18 mW at TT (estimate), static IR drop 0.39% (estimate), port skew 12.6 ps at SS, clock slew 22.8 ps at TT, mutants 90% and 100% (control), coverage 100%. Its scan shift run and the floorplan check passed.

The RCS-gate partition
----------------------

The ECO stage and the repair round repeated end-to-end run 04's: the ECO routed clean from 5,327 markers, and the round changed 37 cells and rerouted 77 nets without a stop at ``DRT-1231`` (635, 74, 47, 13, 2, 2, 0 markers). Setup +6.5 ps at SS, hold +10.0 ps at FF, 751 cells added, 1 removed, 16 resized, 5 moved and 1,325 nets rerouted (goals met): run 04's figures again.

The top
-------

The new constraints move the top's layout. In CI's build of the top through placement (against the placed partition), built once with each version of the constraints in the same clone at the same thread count, the synthesis and floorplan logs are the same, and the timing-driven global placement is not, since the setup slack of the boundary receivers enters its net weights (``GPL-0107``: repair_design delta area 102.256 um2 with the new constraints, 102.285 um2 with the former); the placed tops differ in 43,246 against 43,257 instances. In this run the top is therefore a new layout:

- global routing without overflow (M3 at 35.3%), setup +23.9 ps and hold +9.2 ps on the flow's estimate; detailed routing in 46 minutes from 11,422 markers after the first pass (then 1,253, 690, 9, 1, 1, 0).
- The first repair round started from +32.37 ps setup and -6.62 ps hold on the extracted base. Its slew repair held off 10 nets on the worst paths of 2 endpoints below 40 ps of setup slack and split 28 other nets with 29 buffers (5 slew misses, 23 long wires); setup repair found nothing to do; it added 5 hold buffers. For the clock slew of ``u_egress_0.capture_valid`` and ``u_egress_3.capture_valid`` it found no nearer leaf of their tree within the limit and gave each a clock buffer of its own (``repair_clock_0`` on ``clkbuf_leaf_8_clk_regs``, ``repair_clock_1`` on ``clkbuf_leaf_14_clk_regs``; in run 04 the round had moved ``u_egress_3.capture_valid`` to a nearer leaf). 36 cells changed and 71 nets were rerouted (787, 131, 113, 1, 0 markers); the clean-up step had nothing to do.
- The second round, on the first one's extracted result, started from -51.65 ps setup, at the clock-gate enables of ``u_egress_2`` and ``u_egress_1``, and -0.48 ps hold. It held off 76 nets on the paths of 6 endpoints, mended both endpoints by 10 Vt swaps and 2 sizings (+31.0 ps on its own estimate), and added 4 hold buffers: 14 cells, 24 nets rerouted (187, 58, 55, 8, 8, 0 markers); its clean-up step had nothing to do. Which of the first round's changes cost those 84 ps was not traced.

The top was built in 129 minutes (00:16:30 to 02:25:32).

The top's sign-off
------------------

It ran from 02:25:32 to 03:11:38 on 8 jobs, beside the top's own checks::

    SIGNOFF PASS kilifi_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +30.5 ps at SS in ``func`` (``u_egress_3.u_fifo.read_pointer[2]`` to ``u_merge.beat_data[50]``), hold +5.4 ps at FF (``u_station_1.u_fifo.storage[7][44]`` to ``u_station_1.u_fifo.storage[2][32]/SI``), DRC with no marker (258 rules on 248 windows), routing clean (0 of 47,025 nets open), static IR drop 1.93% on VDD and 1.92% on VSS (13.5 and 13.4 mV, estimate), port skew 27.7 ps at SS (47 ps limit; 374 port registers, mean arrival 569 ps), clock slew 57.9 ps at TT (limit 60 ps, on ``u_egress_0.partition_ready``), worst data slew 251.9 ps at SS (limit 320 ps), 354.4 mW at TT (estimate), 41,685 cells at synthesis, 46,584 placed and 38,311 at the size check, 8,433 registers, cell area 6,751.1 um2, wire 317,691 um, coverage 100% of lines and branches, mutants 100% and 95% (control), grid out 18,060 cycles on the workload and 31,783 at worst, and the bench's rate run 1,013, 1,009, 1,009 and 1,013 cycles for 512 back-to-back detections of sectors 0 to 3 at ``dsp_*`` (limit 1,022). The ``record`` check wrote the top's figures into ``runs/signoff.csv``: setup, hold, power, cell area and wire length changed, the others are run 04's.

The boundary pins' uncertainty
------------------------------

In every mode's constraints as sign-off applied them (its effective SDC of ``func``, ``shift`` and ``capture``), 580 pins carry an uncertainty of their own, each with both ``-setup`` (30 ps) and ``-hold`` (50 ps). A timing report on the routed top at SS and FF, with the flow's constraints and the extracted parasitics (partition as its view), shows the clock uncertainty on these paths::

    u_sector_0 -> u_egress_0.capture_data[0]$_DFF_P_/D   setup, SS   -30.00 clock uncertainty   slack 595.86 ps
    u_sector_0 -> u_egress_0.capture_data[0]$_DFF_P_/D   hold, FF    +50.00 clock uncertainty   slack  27.26 ps
    u_station_0.partition_valid -> u_sector_0/in_valid   setup, SS   -30.00 clock uncertainty   slack 460.66 ps

Flat timing
-----------

``make flat-timing`` passed in ``func``, ``shift`` and ``capture``: setup +12.0 ps at SS, inside ``u_sector_3`` (the encode sequencer's word-queue read pointer to ``map_write_word[28]``), hold +5.3 ps at FF (``u_station_1.u_fifo.storage[2][32]/SI``). At the partition boundaries in ``func``, setup at least +166.8 ps (into ``u_sector_1``) and hold at least +43.7 ps (out of ``u_sector_1``); in ``shift`` the scan links into the partitions meet hold by at least 34.5 ps. Clock skew at FF from the spine to the partitions' port registers:

==============  ========  =========  =============  ==============
instance        skew in   skew out   hold in (ps)   hold out (ps)
==============  ========  =========  =============  ==============
``u_sector_0``  26.4 ps   40.7 ps    49.9           47.6
``u_sector_1``  27.5 ps   16.6 ps    53.0           43.7
``u_sector_2``  32.1 ps   13.5 ps    49.2           46.5
``u_sector_3``  6.4 ps    40.8 ps    61.9           44.8
==============  ========  =========  =============  ==============

The skew out of ``u_sector_0`` and ``u_sector_3`` is beyond the 40 ps budget by 0.7 and 0.8 ps. Skew out is the latest spine register that captures a partition output less the earliest partition register that launches one (each taken midway between its early and late arrival). In both the latest spine register is ``capture_valid``, behind the first round's clock buffer: in the routed top its early clock arrives 32.5 ps (``u_egress_0``) and 26.8 ps (``u_egress_3``) after that of the next latest capture register. Hold on those crossings is met by 47.6 and 44.8 ps in the flat netlist.

With the RCS-gate partition in every instance: setup +6.5 ps (inside ``u_sector_0``, the input FIFO's read pointer to ``u_config.rcs_thresholds[69]``), hold +5.3 ps, boundary at least +170.9 ps setup and +46.0 ps hold, skew at FF up to 34.8 ps in and 38.4 ps out.

The RCS-gate top
----------------

``eco-top`` found the two abstracts equal and wrote the ECO top, the frozen top's database with the RCS-gate partition's views. Its sign-off ran from 02:29:23 to 03:51:40 on 5 jobs, beside the top's sign-off and both designs' checks::

    SIGNOFF PASS kilifi_pfe_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``[frozen]`` against the frozen top: ports, netlist, placement, clock tree, pins and pin order, 0 changes. Setup +30.5 ps at SS on the frozen top's path, hold +4.2 ps at FF (``scan_in[23]`` to ``u_sector_0/scan_in[15]``, a path into the RCS-gate partition's view; the frozen top's worst hold is +5.4 ps on another path), static IR drop 1.94% on VDD and 1.92% on VSS (13.6 and 13.4 mV, estimate), 355.1 mW at TT (estimate), clock arrival at the port registers 569, 423 and 343 ps at SS, TT and FF, as in the frozen top, and the same rate run and grid-out figures. The same 580 pins carry both uncertainties in its effective constraints of every mode.

Own checks
----------

Both designs, on the final routed databases:

- scan shift: the top's 8 chains (8,433 flops) and every link into the partitions; the partition's 16 chains (4,964 flops), the RCS-gate partition's (5,092).
- four-state run and ingress probe on the flat routed netlists: PASS, 8, 9, 9 and 8 cycles from capture to the partition port register for sectors 0 to 3 (limit 10), for both designs.
- idle power from gate-level activity: 2.81% (2.02 of 71.87 mW, estimate); the RCS-gate design 2.78% (2.03 of 72.86 mW).
- hold-buffer census: 4,752 at the top (2,197 scan links, 1,694 boundary receivers, 522 port, 339 internal), 2,016 in the partition (881 scan links, 432 boundary receivers, 703 internal), none unclassified.
- SLVT share: 5.9% in the partition, 4.0% at the top, 5.4% flat (RCS-gate design 6.0%, 4.0%, 5.5%; limit 28%).
- placement checks on the routed databases, the RCS-gate ECO's change list and its floorplan check (macros at the frozen floorplan's places): PASS.
- hand-off views: 17 files for each design, with every SDC file read back on its netlist; each of the top's three SDC files holds the clock's two uncertainties and 580 pins with both ``-setup`` and ``-hold``.
- own tests, on the frozen tree and on the ECO's copy of it (``make eco-tree && ECO=1 tests/run_all.sh``): PASS.

What is open
------------

- The clock skew out of ``u_sector_0`` and ``u_sector_3`` at FF is 40.7 and 40.8 ps, beyond the 40 ps budget, through the clock buffers that the first repair round gave the ``capture_valid`` registers of ``u_egress_0`` and ``u_egress_3``.
- The second repair round started from -51.65 ps at two clock-gate enables; the change of the first round that caused it was not traced.
- This run is not a release: it ran with ``--record``, not ``--release``.
