kilifi_pfe run 05: the top on the signed-off partition, two ECO rounds and sign-off
===================================================================================

The top was built from synthesis to GDS against the views of partition run 04 (8 threads, 56
minutes), with the new repair margins at global route (setup 25 ps, hold 10 ps), and then taken
through two ECO rounds (``make eco2-top``).

Flow figures
------------

==================================  ====================================
spine cells at synthesis            39,307 (8,049 scan flops, 8 chains)
hold buffers after the tree         2,540 function, 3,487 shift
stations against port registers     -15.3, +8.5, -10.7 and -2.5 ps at SS (sectors 0 to 3)
global route                        0 overflow, setup +29.8 ps, hold +9.6 ps, 1,534 hold buffers
detailed route                      10,135, 1,000, 557, 16 and 0 violations
==================================  ====================================

The tree builder's balancing left sector 0's port registers 15.3 ps after the mean of its 207
station registers, 0.3 ps past the 15 ps aim.

Flat timing before the ECO rounds
---------------------------------

``make flat-timing`` on the database from the flow showed hold misses of up to 14.0 ps at FF on
spine paths (``u_doppler.reduce_carry[24]`` to ``u_parser.velocity[8]``, station FIFOs to
``u_tap_3.ready_seen``) and setup misses of up to 11.4 ps at SS from ``scan_in`` ports into the
first flop of a partition chain. Boundary paths had 45 ps of hold and 250 ps of setup or more.

ECO rounds
----------

Round 1 read the flow's extracted parasitics and repaired hold with a 10 ps margin:

.. code-block:: text

   [INFO RSZ-0046] Found 389 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 388 hold buffers.
   [INFO FLW-0783] 399 cells added or resized.
   [INFO FLW-0784] 798 nets to reroute.

Its sign-off (DRC 39 minutes of the run) passed DRC, LVS, routing, placement, grid, bench,
gate simulation, power and mutants, and failed on five items. One hold cell (``HB1xp67``) had
landed on the long ``scan_out[51]`` wire, which gave 333 ps of slew against 320 and missed the
output budget by 29.7 ps. The database still held the partition's abstract from before its own
ECO round, whose obstructions end 72 nm lower, so ``macros`` failed on the LEF. ``equiv`` and
``rtl`` failed because the top's scan ports were not listed under ``[[inserted]]``. The IR drop
was 6.3%.

A second round was tried twice on round 1's result, and dropped. With the four instances swapped
to the current abstract in place (after a first try that read the top back from its DEF), its
detailed route stalled at 62 violations. Without the swap it repaired the slew (one resize, one
buffer, 3 nets to reroute), but its detailed route went 99, 62, 11 and then stayed at 11 through
the stubborn-tile passes, and was stopped. The database of record is therefore round 1's.

Sign-off
--------

``signoff run signoff/kilifi_pfe.toml -j 10 --record`` on round 1's database ran every check
(the run before the scan ports were listed under ``[[inserted]]``):

================================  ==========================================
verdict                           SIGNOFF FAIL, 23 passed
worst setup, SS                   -29.7 ps (scan_out[51] output budget)
worst hold, FF                    +2.7 ps
clock skew / port skew            64.0 / 31.0 ps
clock slew at TT                  54.7 ps
static IR drop                    6.32% VDD, 5.92% VSS
power, workload at TT             354.4 mW, 344.7 mW of it in the partitions (estimate)
router and DRC markers            0 and 0 (128,346 stock markers)
LVS, routing, gate simulation     pass
mutants / coverage                100% and 95% / 100% of lines and branches
================================  ==========================================

It failed on ``equiv`` and ``rtl``, whose scan ports were not yet listed, ``macros`` (the
abstract), ``slack`` and ``electrical`` (the scan_out[51] wire) and ``ir``. With the scan ports
listed, ``signoff run signoff/kilifi_pfe.toml --only equiv,rtl`` on the same database gave
PASS on both (SIGNOFF PARTIAL, 2 passed).

Flat timing on round 1's database (``make flat-timing``):

==========  ========  =========  ========  =========  ===========
instance    setup in  setup out  hold in   hold out   FF skew in
==========  ========  =========  ========  =========  ===========
u_sector_0  416.3     345.1      44.9      47.0       31.8
u_sector_1  251.0     402.2      47.9      55.5       36.7
u_sector_2  255.6     392.5      46.3      48.6       44.9
u_sector_3  351.5     379.7      52.7      46.1       28.7
==========  ========  =========  ========  =========  ===========

(ps). The worst setup over the die is -32.7 ps on the same scan_out[51] path, and -11.0 ps from
``scan_in`` ports into the first flop of a partition chain. Neither level's own sign-off shows
the second one, and its cause is not yet known. Hold is +5.3 ps at worst.

IR drop
-------

The top's drop is 6.3% (44.2 mV) at ``u_sector_2``, against 2%. The spine's own cells see
1.5%. Sign-off gives M7 to M9 0.401 ohm a square, and the M8 and M9 straps are 1.6 um wide at a
21.6 um pitch, so each net covers 7% of each layer and the mesh acts as about 5.4 ohm a square.
With 12 mA a bump and the bumps 61 um apart, that predicts about 36 mV, close to what was
measured. Straps of about 3.2 um at a 10.8 um pitch on M8 and M9 (30% a net) would bring the
drop near 1%. The grid is built at the floorplan, so the fix needs the top rebuilt from there,
and it was not run.
