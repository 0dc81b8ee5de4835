Release run 03: ``make signoff --release`` from a clean checkout (release 1.0)
==============================================================================

A clean clone of commit ``00b0ee1``, placed beside the lock so that sign-off's ``lock`` check
compares, with ``build/`` a link to an empty folder, ran ``SIGNOFF_FLAGS=--release make signoff``
from 10:01:23 UTC. Flows were pinned at 8 threads (the ECO partition at 4, the top's second repair
round at 14, as the Makefile sets them). Until 10:20 CI ran beside it on cores 8 to 14; nothing
else ran beside the top's routing. The checkout did not move, and no step was started by hand.
This is release 1.0: all four sign-off runs ended SIGNOFF PASS with ``--release``, and every own
step passed.

=====================  ========  ========  ===========================================================
step                   start     wall      result
=====================  ========  ========  ===========================================================
partition_gds          10:01:23  50 min    PASS: synthesis to GDS, repair round, views
signoff_partition      10:51:16  21 min    SIGNOFF PASS pfe_sector, 29 passed, ``--release``
scan_partition         11:12:43  1 min     PASS: 16 chains
floorplan_partition    11:13:43  3 s       PASS
eco_partition_gds      10:51:16  69 min    PASS: ECO stage, repair round, views
signoff_eco_partition  12:00:44  24 min    SIGNOFF PASS pfe_sector_eco, 30 passed, ``--release``
top_gds                10:51:16  149 min   PASS: base flow, two repair rounds and the clean-up step
signoff_top            13:20:27  28 min    SIGNOFF PASS kilifi_pfe, 30 passed, ``--release``
eco_top_gds            13:20:27  3 min     PASS: the frozen top with the ECO partition's views
signoff_eco_top        13:23:14  36 min    SIGNOFF PASS kilifi_pfe_eco, 31 passed, ``--release``
scan_top               13:48:31  2 min     PASS: 8 chains of 1,006 or 1,007 flops (8,049), every link
fourstate_gates        13:50:14  15 min    PASS, on the final routed netlists
ingress_gates          14:05:26  39 s      PASS: 8, 9, 9, 8 cycles (sectors 0 to 3)
flat_timing            14:06:05  4 min     PASS: setup +8.3 ps at SS, hold +5.0 ps at FF, every mode
idle_power             14:09:47  14 min    PASS: 2.80%
hold_buffers           14:24:15  21 s      PASS: census by class, none unclassified
vt_share               14:24:36  2 s       PASS: SLVT 5.9% partition, 3.7% top, 5.3% flat
placed_final           14:24:38  2 min     PASS, both routed databases
handoff                14:26:37  5 min     PASS: 17 files, six SDC files read back cleanly
eco_changes            13:59:20  7 s       PASS
eco_floorplan          13:59:27  4 s       PASS
scan_eco_partition     13:59:31  45 s      PASS
fourstate_gates_eco    14:00:16  19 min    PASS
ingress_gates_eco      14:18:47  55 s      PASS: 8, 9, 9, 8 cycles
flat_timing_eco        14:19:42  6 min     PASS: setup +4.6 ps at SS, hold +5.0 ps at FF, every mode
idle_power_eco         14:25:47  15 min    PASS: 2.78%
vt_share_eco           14:40:48  3 s       PASS: SLVT 6.0% partition, 3.7% top, 5.4% flat
placed_final_eco       14:40:51  2 min     PASS, both routed databases
handoff_eco            14:43:18  6 min     PASS: 17 files, six SDC files read back cleanly
own_tests              14:49:16  2 min     PASS, on the frozen tree and the ECO's copy
=====================  ========  ========  ===========================================================

The run ended at 14:51:20, 4 h 50 min after it started. The script's summary: 30 passed, 0 open,
0 failed. The verdict lines::

    SIGNOFF PASS pfe_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_sector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kilifi_pfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kilifi_pfe_eco: 31 passed; not applicable: antenna, rebuilt, faults

All four passed ``lock`` (2 of 2) and ``record`` (17 of 17 items at the partitions, 19 of 19 at the
tops): every main figure lies within the record's tolerance of ``runs/signoff.csv``, which holds the
end-to-end run's figures. The ECO partition passed ``[frozen]`` (ports, pins, pin order, outline:
0 changes) and the ECO top passed ``[frozen]`` against the frozen top (ports, netlist, placement,
clock tree, pins, pin order: 0 changes).

The partition
-------------

The partition's netlist, LEF abstract and the three timing views are byte for byte those of
release runs 01 and 02, and so are its sign-off figures: setup +12.0 ps at SS, hold +10.0 ps at
FF, die 25,663 um2, 32,592 cells at synthesis, wire 181,210 um, 86.18 mW at TT (estimate), static
IR drop 0.39% on VSS and 0.35% on VDD (estimate), port skew 12.6 ps at SS, clock slew 22.8 ps at
TT, mutants 90% (27 of 30) and 100% (20 of 20 control). The ECO partition: setup +6.5 ps,
hold +10.0 ps, 33,645 cells at synthesis, 86.36 mW (estimate), 751 cells added, 1 removed,
5 moved, 1,325 nets rerouted (goals met), 15,271 encode cycles on its bench.

The top
-------

The top's base flow ran from 10:51 to 11:48 and routed clean (633, 9, 0); its netlist is byte for
byte that of release runs 01 and 02. The first repair round repeated those runs: 33 cells added
or resized, a clock buffer for ``u_egress_0.capture_valid``, routing stopped at DRT-1231 on
``u_station_1.u_fifo.storage[6][57]`` and routed again, and the route ended at 12:45 with the same
129 router markers. The clean-up step (``flow/lib/route_clean_stage.tcl``, in a session of its own
on the round's written database) then cleared them in one pass::

    [INFO FLW-0791] Pass 1: 129 router markers, 61 signal nets routed again.
    [INFO DRT-0199]   Number of violations = 303.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0790] No router markers left after pass 1.

The second round (13:04 to 13:17, 14 threads) added or resized 8 cells, rerouted 16 nets and
routed clean in its own passes (326, 116, 113, 0); its clean-up step had nothing to do
(``FLW-0790``). These are the figures of the hand run on release run 01's database recorded in
``runs/signoff-release-02.rst``.

Top figures (``build/signoff_top``): setup +12.8 ps at SS, hold +4.8 ps at FF, 49,797 timed
endpoints, clock latency at the port registers 581, 434 and 354 ps at SS, TT and FF, port skew
30.2 ps at SS (47 ps limit), worst clock slew at TT 52.5 ps (60 ps limit), static IR drop 1.82% on
VSS and 1.77% on VDD (12.7 mV, estimate), mutants 100% (30 of 30) and 95% (19 of 20 control; the
survivor is ``u_encode_sequencer.lookup`` in the condition of ``free_pillar``), power 354.4 mW at
TT with 86.18 mW for each partition (estimate), wire 309,160 um, 36,114 cells at the size check
(buffers and ties aside), grid out 18,061 cycles on the workload and 31,783 at worst. The ECO top:
setup +12.8 ps, hold +2.5 ps, IR 1.82%, power 355.1 mW (estimate), nothing added, removed or
rerouted.

Excerpt of the top's ``ir`` report (``build/signoff_top/ir/VSS.log`` and ``VDD.log``)::

    VSS  Average IR drop  : 1.35e-03 V   Worstcase IR drop: 1.27e-02 V   Percentage drop  : 1.82 %
    VDD  Average IR drop  : 1.46e-03 V   Worstcase IR drop: 1.24e-02 V   Percentage drop  : 1.77 %

The drop maps ``runs/kilifi_pfe-ir-vdd.png`` and ``runs/kilifi_pfe-ir-vss.png`` were written by
``make ir-maps`` from this run's reports; ``make pictures`` on its databases wrote layout pictures
equal, byte for byte, to the committed ones.

Flat timing
-----------

``make flat-timing`` (``build/flat_timing``), both levels' extracted netlists, func mode, slack
through the partitions' functional pins (setup at SS, hold at FF, ps) and clock skew at FF into
and out of each partition::

    instance      setup in  setup out    hold in   hold out   skew in  skew out
    u_sector_0       358.1      327.9       56.9       44.0      35.6       4.9
    u_sector_1       182.6      396.3       46.8       44.7      17.8      10.0
    u_sector_2       181.4      384.6       52.0       45.3      23.0      14.0
    u_sector_3       302.5      401.7       45.0       44.1      27.9      17.4
    Worst setup slack 8.3 ps at SS and worst hold slack 5.0 ps at FF over the whole design.
    func SS worst path, 8.3 ps: npu_ready -> u_merge.skid_data[101]$_DFFE_PP_/D
    func FF worst path, 5.0 ps: u_doppler.reduce_carry[30]$_DFF_P_/QN -> u_doppler.reduce_word[7]$_DFF_P_/SI

Shift mode, slack through the scan pins (ps)::

    instance      setup in  setup out    hold in   hold out
    u_sector_0      5593.6     5662.1       31.5       82.9
    u_sector_1      5534.4     5505.0       66.6      140.9
    u_sector_2      5541.4     5540.4       70.4      139.7
    u_sector_3      5602.4     5676.5       39.3       69.0

Capture mode has the func mode's hold slacks and at least 9,241 ps of setup. With the ECO
partition in every instance: setup +4.6 ps (``npu_ready``), hold +5.0 ps, boundary at least
+185.5 ps setup and +42.2 ps hold in func and +31.1 ps hold in shift, skew into the partitions at
FF up to 38.3 ps (``u_sector_0``, 40 ps budget).

Idle power, hold buffers
------------------------

``make -f tests/power/power.mk idle-power`` on the final routed netlists of both levels: the load
window is 293.28 ns to 24,975.8 ns (cycles 312 to 26,570) and the idle window 25,163.8 ns to
27,983.33 ns (cycles 26,770 to 29,770) of the workload run, with 100% of the pins annotated in
each. Standard-cell power is 71.84 mW under load and 2.01 mW idle: 2.80% (limit 15%, estimate).
On the ECO: 72.83 and 2.02 mW, 2.78%.

Hold buffers (``make hold-buffers``)::

    kilifi_pfe    scan link 2,110   boundary receiver 1,561   port 410   internal 420   total 4,501
    pfe_sector    scan link   881   boundary receiver   432   port   0   internal 703   total 2,016

What was not run
----------------

Sign-off's ``antenna`` said N/A at every level (the kit has no antenna rules), ``rebuilt`` (no
committed view is listed to compare with a built one) and ``faults`` (no project fault is listed)
likewise, ``frozen`` at the frozen levels (their configurations freeze nothing) and ``levels`` at
the partitions (no hardened block inside them). These are the same as in every earlier run.
The DRC deck ran on 248 of the top's 1,240 windows, as sign-off draws them, and 354,716 markers in
17 rules that the kit's stock blocks also break were not judged.
