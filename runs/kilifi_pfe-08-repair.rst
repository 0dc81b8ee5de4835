Top run 08: the repair round on the routed top
==============================================

The repair round (``make repair-top``, ``flow/lib/repair.tcl``) was run on top run 08's routed
database, with partition run 05's views, in the work area of run 08.

Round 1 (commit ``05a231d`` less its clock-buffer part; 8 threads)
-------------------------------------------------------------------

Settings: setup margin 10 ps, hold margin 5 ps (10 ps had given 229 hold buffers in the failed
try of the session before), one site of padding round new cells, registers over 70 um from their
leaf buffer moved to a nearer leaf.

- Repair: 27 buffers on long wires and slew (``repair_design``), 1 setup buffer, 5 hold buffers
  on scan inputs of egress capture flops; 33 cells added or resized, 68 nets to reroute.
- The one far register, ``u_egress_0.capture_valid`` (93 um from ``clkbuf_leaf_3_clk_regs``), had
  no other leaf of its tree within 70 um and stayed (``FLW-0787``). The step also moved the tap
  clock gate ``u_tap_0.u_clock_gate/u_icg`` to a leaf 26.7 um away, which it was not meant to
  touch: the step now takes only flops, and gives a far flop a clock buffer of its own where no
  leaf lies near.
- Detailed routing stopped again at the start of its third pass::

      [ERROR DRT-1231] Pin u_station_1.u_fifo.storage\[6\]\[57\]$_DFFE_PP_/D does not have access point
      [INFO FLW-0786] Routing stopped at DRT-1231, attempt 1: 5 more nets rerouted.

  The recovery destroyed the wires of the five nets on that flop and routed again: 11,322
  violations after the first pass, then 1, 3 and 0. Routed clean, GDS merged.

The round's result was judged by the ECO top's sign-off (``signoff/kilifi_pfe_eco.toml``, on this
database with the ECO partition's views; see the ECO record). Every check on the spine passed but
two:

- ``slack``: setup/func/SS -10.1 ps, ``npu_ready`` to ``u_merge.skid_data[101]``, 7 of 16,381
  endpoints (-1.9 ps on 3 before the round).
- ``clocks``: slew at TT 67.2 ps on ``u_egress_0.capture_valid/CLK`` (69.2 ps before).

Cause of the setup miss
~~~~~~~~~~~~~~~~~~~~~~~

The round saw the same paths at +4.1 ps and repaired another endpoint. Both levels' constraints
count the port budgets from ``at_mean_arrival``, the register clock pin nearest the mean arrival.
The flow's SDC, which the round loads, names that pin as the clock tree step found it on placement
parasitics (``u_egress_1.u_fifo.storage[3][64]``); sign-off finds it on the extracted layout
(``u_egress_2.u_fifo.storage[4][112]``), whose clock comes later. The input budget of ``npu_ready``
therefore started later in sign-off than in the round.

Fix: the round now reads the project's constraints again once the extracted parasitics are in
(``REPAIR_SDC_FILES``, set for the top only). On round 1's database, one OpenROAD session with
the round's start (``sdc_test``, not committed) read the worst of these paths at -3.1 ps with the
flow's SDC and at -9.5 ps with the constraints read again, against sign-off's -10.1 ps.

Round 2 (4 threads)
-------------------

Round 2, with the clock buffer for far flops, added ``repair_clock_0`` on
``u_egress_0.capture_valid`` and went on to detailed routing, where it stopped at DRT-1231 on the
same flop as round 1 and was killed in its second routing (the machine ran out of memory beside
the end-to-end run). It gave no database. The end-to-end ``make signoff`` run, whose record is
``runs/signoff-e2e.rst``, carries both fixes.
