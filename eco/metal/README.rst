Metal-only ECO patches
======================

The metal-only ECO is made on the RCS-gate partition, so its patches are made with ``diff -u`` against the files of the RCS-gate copy of the tree and apply with ``patch -p1`` on top of the RCS-gate patches. The frozen files and the RCS-gate patches stay as they are. The change is described in the Kilifi-PFE specification, section Metal-only ECO, and its rule at the ports in the Kilifi-PFE interface document, section Doppler rounding (metal-ECO partition only).

====================  ==============================================================================
file                  change
====================  ==============================================================================
``model.patch``       reference model: feature 3 is ``sat8(floor((D' + 8) / 2^4))``. ``SectorModel`` and ``TopModel`` take ``rounding``, which is on by default, and ``rounding=False`` gives the floor of the frozen and RCS-gate partitions
``test_model.patch``  model tests: the twelve edges of the interface document on both models, the register form against the model for every ``D'``, the edges at the ports, a point at every age, a pillar maximum that the rounding changes, and ``D'`` set through the ego velocity at the top
``rtl.patch``         partition RTL: ``u_scatter.b_point[35:28]`` loads ``a_point[35:28] + a_point[27]``, held at 127, in place of ``a_point[35:28]``
``tb.patch``          top bench: ``+test=a,b`` runs several cases in one run, as in the partition bench
``gen_cases.patch``   case generator: the four partition cases and the top case of the rounding, and a copy of every frozen and RCS-gate case with the rounding model's grids, written into ``tests/cases/metal/pfe_sector`` and ``tests/cases/metal/kilifi_pfe``
``apply.sh``          runs ``eco/apply.sh`` into a new folder, then applies the patches above in order
====================  ==============================================================================

Both benches read their cases from ``tests/cases/metal`` with ``+cases=metal``. The top bench also takes a list of cases, because the metal top has thirteen top cases and sign-off allows a bench twelve runs. We build the copy and run the model tests in it like this::

    eco/metal/apply.sh $TREE
    python3 $TREE/tests/test_model.py

The script refuses what ``eco/apply.sh`` refuses (a folder inside the tree outside ``build``, or one that is not empty) and applies every patch without fuzz. ``make metal-tree`` makes the copy in ``build/metal/tree`` and makes it again whenever a patch of either ECO changes.

The sign-off configurations of the metal ECO run from the top of this tree. ``designs/pfe_sector_metal.json`` and ``designs/kilifi_pfe_metal.json`` name the RTL, bench and model of ``build/metal/tree`` and the bench data of ``tests/cases/metal``.

RTL patch
---------

The patch changes only the load of ``b_point`` in ``pfe_scatter``. It adds one combinational signal, ``a_doppler_rounded``, and no register, port or width changes, so sign-off's ``equiv`` pairs ``b_point[28]`` to ``[35]`` with the same flops of the netlist. Bits [27:24] of the stored point still hold the raw ``D'[3:0]``, which nothing reads.

These checks were run on ``build/metal/tree`` and on the RCS-gate copy with the same commands:

=====================================================================  ===================================================
check                                                                  result on both copies
=====================================================================  ===================================================
``verilator --lint-only -Wall --top-module pfe_sector``                no warnings
``yosys -p "read_slang --top pfe_sector ..."``                         0 errors, 0 warnings
=====================================================================  ===================================================

Both read ``rtl/common/pfe_fifo.sv``, ``rtl/common/pfe_reset_pipe.sv``, ``rtl/sram/*.sv``, ``rtl/sector/*.sv`` and the three macro models of ``sim/models``. The top level was not linted this way, because its clock gate instantiates a kit cell that these commands do not read. The bench results are given in ``tests/cases/metal/README.rst``.

Function checks
---------------

Only the function checks of sign-off have run on the metal ECO, because the flow does not yet write its databases. The two configurations name the database paths of a metal-ECO work area for that stage. Both runs used ``build/metal/tree`` as made by ``make -f eco/metal/tree.mk metal-tree``:

``signoff run signoff/pfe_sector_metal.toml --only design,bench,coverage,mutants --out build/so_metal``

``signoff run signoff/kilifi_pfe_metal.toml --only design,bench,coverage,mutants --out build/so_metal_top``

============  =====================================================  =====================================================
check         ``pfe_sector_metal``                                   ``kilifi_pfe_metal``
============  =====================================================  =====================================================
design        pass (14 of 14)                                        pass (14 of 14)
bench         pass, 11 runs                                          pass, 11 runs
coverage      lines 100% (521 of 521), branches 100% (201 of 201)    lines 100% (1,016 of 1,016), branches 100% (554 of 554)
mutants       90% (27 of 30) and 100% (20 of 20 control)             100% (30 of 30) and 95% (19 of 20 control)
verdict       ``SIGNOFF PARTIAL``                                    ``SIGNOFF PARTIAL``
============  =====================================================  =====================================================

The partition bench gives ``bench_scatter_interval_cycles=2``, ``bench_encode_cycles=15271`` and ``bench_point_cycles=8``, and the top bench ``bench_grid_out_cycles=18061`` on the workload and 31,783 at worst. These are the figures of the RCS-gate benches.

No surviving mutant can be caught by a test, because none of them changes a port in any cycle:

================================================================  ==========================================================================================
survivor                                                          why no port changes
================================================================  ==========================================================================================
``u_pillar_table.write_data[30]`` inverted at the macro           bits [31:24] of a pillar entry are never read, neither by the scatter nor by the encode
``u_encode_sequencer.issue_last`` stuck at 0 in ``fetch_start``   the next pillar's fetch starts one cycle later, and its points are still staged before the issue spacing of 16/C cycles (4 or more) lets the next point out
``u_scatter.d_point[26]`` inverted                                bits [27:24] of a stored point (``D'[3:0]``) reach the banks, but the encode reads only bits [43:37], [35:28] and [23:0]
``u_encode_sequencer.lookup`` inverted in ``free_pillar`` (top)   ``lane_entry`` holds the same lane in the ``lookup_start`` cycle and the ``lookup`` cycle, so ``free_pillar`` has the same value when ``free_enable`` reads it
================================================================  ==========================================================================================

The RCS-gate partition leaves the same three survivors (``signoff run signoff/pfe_sector_eco.toml --only mutants``). Release run 03 (release 1.0) gives the frozen partition the same mutant figures (90% and 100%) and the frozen top the same survivor in ``free_pillar``. No mutant of the default draw falls in the rounding logic itself, so the rounding cases were also run on a copy of the RTL without the hold at 127 (see the metal-ECO cases). The other checks (gatesim, equiv, rtl, layout, timing and the rest) are not run and wait for the metal-ECO stage of the flow.
