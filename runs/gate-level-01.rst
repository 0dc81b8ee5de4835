Gate-level run 01: four-state run and ingress probe on the routed netlists
==========================================================================

The four-state run and the ingress probe had run on the RTL only. They now also run on the flat
routed netlists (``make fourstate-gates``, ``make ingress-gates``, specification section
Routed netlists). These runs took their netlists from a ``make signoff`` run that was still under
way, copied into our own build folder. The partition's netlist is that of its final views in every
run. The top's netlists were written from its databases with ``write_verilog`` after clock tree
and after global routing, and taken as the flow wrote them after detailed routing (``base``
variant, before the repair rounds). Each run was pinned to one core.

=======================================  ==============================  =============================
top netlist                              four-state run                  ingress probe (SE, NE, NW, SW)
=======================================  ==============================  =============================
after clock tree (``4_cts``)             PASS, 16 min 51 s               PASS, 8, 9, 9, 8, 50 s
after global routing (``5_1_grt``)       PASS, 18 min 45 s               PASS, 8, 9, 9, 8, 56 s
after detailed routing (``6_final``)     PASS, 16 min 10 s               PASS, 8, 9, 9, 8, 50 s
=======================================  ==============================  =============================

Each four-state run ended at 15,757,220 ps, the same time as the RTL run, after the whole grid
of 16,384 beats, and each probe gave the RTL's counts. The reject cases failed as they must, on
each of the three top netlists::

    FAIL: cycle 3: dsp_ready x npu_valid x in_ready xxxx out_valid xxxx idle xxxx
    FAIL: stopped after 10 cycles with an unknown control output

    ingress_cycles sector 0: 17
    FAIL: 4 sectors over 10 cycles or not seen

We saw no pessimism from the kit's cell models. The models keep the kit's primitives, so unknowns
are handled as the kit handles them, and no control output was unknown once the minimum reset had
acted. In a copy of the four-state bench that also counted unknown bits in ``npu_data`` on every
beat (not kept), the netlist after clock tree had none in the 16,384 beats, as on the RTL.

The flop's output goes through a nonblocking copy (specification section Routed netlists). With
the kit's primitive driving the pin directly, the probe on the netlist after clock tree gave the
same counts. The copy is kept all the same, because without it the result depends on the
simulator's event order and not on the design alone.

Not run: the top's final netlist after its repair round, which the ``make signoff`` run had not
yet written, and the ECO netlists. ``make signoff`` now runs both checks on the frozen and on the
ECO netlists.
