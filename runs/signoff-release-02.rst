Release run 02: ``make signoff --release`` from a clean checkout
================================================================

A clean clone of commit ``849e61c``, placed beside the lock so that sign-off's ``lock`` check
compares, with ``build/`` a link to an empty folder, ran ``SIGNOFF_FLAGS=--release make signoff``
from 03:48:33 UTC. Flows were pinned at 8 threads (the ECO partition at 4). Until 04:09 CI ran
beside it on cores 8 to 14; nothing else ran beside the top's routing until its first repair round
had begun its clean-up passes. The run did not reach a release: both partitions passed with
``--release`` as in release run 01, and the top's first repair round failed at the clean-up that
commit ``e3c09fa`` had added after run 01.

=====================  ========  ========  ===========================================================
step                   start     wall      result
=====================  ========  ========  ===========================================================
partition_gds          03:48:33  57 min    PASS: synthesis to GDS, repair round, views
signoff_partition      04:45:29  23 min    SIGNOFF PASS pfe_sector, 29 passed, ``--release``
scan_partition         05:08:08  1 min     PASS
floorplan_partition    05:09:06  3 s       PASS
eco_partition_gds      04:45:29  83 min    PASS: ECO stage, repair round, views
signoff_eco_partition  06:08:57  27 min    SIGNOFF PASS pfe_sector_eco, 30 passed, ``--release``
top_gds                04:45:29  208 min   FAIL: the first repair round stopped at ``FLW-0792``
own_tests              08:13:05  2 min     PASS, on the frozen tree and the ECO's copy
=====================  ========  ========  ===========================================================

The script's summary: 7 passed, 0 open, 23 failed; every failed step other than ``top_gds`` was not
run because of it. The verdict lines::

    SIGNOFF PASS pfe_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_sector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed ``lock`` and ``record`` (17 of 17 items for the partition). The partition's netlist,
abstract and the three timing views are byte for byte those of release run 01, and every figure of
both sign-off runs equals run 01's (partition setup +12.0 ps at SS, hold +10.0 ps at FF; ECO
partition setup +6.5 ps, hold +10.0 ps, 751 cells added, 1 removed, 16 resized, 5 moved,
1,325 nets rerouted).

The top
-------

The top's base flow ran from 04:45 to 05:54 and routed clean (``5_2_route``: 633, 9, 0). Its
netlist is byte for byte that of release run 01. The first repair round then repeated run 01 line
for line: 33 cells added or resized, a clock buffer for ``u_egress_0.capture_valid``, routing
stopped at DRT-1231 on ``u_station_1.u_fifo.storage[6][57]`` and routed again, and the route ended
at 07:01 with the same 129 markers (the same report, byte for byte).

The clean-up then ran in the round's own session, at 8 threads, and did not clear them. Each of its
three passes routed the 61 named signal nets again and ended the same way::

    [INFO FLW-0791] Pass 1: 129 router markers, 61 signal nets routed again.
    [INFO DRT-0199]   Number of violations = 432.
    [INFO DRT-0199]   Number of violations = 137.
    [INFO DRT-0199]   Number of violations = 129.
    ... 129 in each of the remaining iterations, 65 in all
    [INFO FLW-0791] Pass 2: 129 router markers, 61 signal nets routed again.
    [INFO FLW-0791] Pass 3: 129 router markers, 61 signal nets routed again.
    [ERROR FLW-0792] 129 router markers left after 3 passes, see .../repair_1/repair_clean_drc.rpt.

The markers after each pass are those of the round's route, at the same places.

Why the clean-up failed, and the fix
------------------------------------

After release run 01, the same procedure had cleared the same 129 markers in one pass (303, 8, 0),
at 4 and at 10 threads, but in a session of its own that loaded the round's written database. So
two things differed from this run: the thread count and the session. During this run the
procedure was run once more in a session of its own on the same database (run 01's first-round
database, whose route report equals this run's) at 8 threads, the count of this run: it cleared
them in one pass (303, 8, 0). The thread count is therefore not the cause. Something that the
round's session keeps after its own routing, and that a session loading the written database does
not have, holds the 129 markers in place. What it is was not found.

The clean-up is now a step of its own (``flow/lib/route_clean_stage.tcl``) after each repair round,
in a new session on the round's written database, with the procedure unchanged. It reads the
marker report of the round's last routing; with none it leaves the database as it is, so the
partition's and the ECO partition's rounds, which end with an empty report, are unchanged. A
missing report fails the step (``FLW-0794``), and a marker that stays after three passes fails it
(``FLW-0792``).

The step was tried on a copy of run 01's first-round database in a work area of its own:

=======================  =========================================================================
input                    result
=======================  =========================================================================
report with 129 markers  one pass, at 8 threads: 303, 8, 0 (``FLW-0790``), database written
empty report             ``FLW-0790``, the database left as it was
no report                ``FLW-0794``, the step fails
=======================  =========================================================================

The rounds with the step, on run 01's database
-----------------------------------------------

With the step committed (``95923dd``), the rest of the top's rounds was run by hand in that work
area, in the order and at the thread counts of ``make signoff``: the first round's final report on
the cleaned database (8 threads), then the second round (14 threads), its clean-up step and its
final report. The second round added or resized 8 cells and rerouted 16 nets; its router went
through markers and cleared them in its own passes (326, 116, 113, 0), so the step that followed
had nothing to do (``FLW-0790``). It took 16 minutes from start to the end of routing, and its
report 3 minutes more. No sign-off, GDS or check ran on this database; it shows only that the
committed rounds reach a clean route from the base top that both release runs built.

What was not run
----------------

The top's second repair round, the top's and the ECO top's sign-off, scan shift, four-state and
ingress runs on the final netlists, flat timing, idle power, hold-buffer census, SLVT share,
routed placement checks and hand-off views. No figure of this run replaces one of the end-to-end
run's at the top.
