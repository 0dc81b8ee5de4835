Partition routing: SRAM clock pins and late leaves
==================================================

The partition was taken from the tree of the first record through global route, detailed route,
fill and GDS (``make final-sector``). This record covers what routing showed and what was changed
before the database that went to sign-off.

Hold repair at global route
---------------------------

The flow's own repair after global route found 203 hold endpoints under the 20 ps margin. Each
buffer cost a rerouted net, about ten seconds a buffer, and the repair stayed on one endpoint it
could not mend.

.. code-block:: text

   [INFO RSZ-0046] Found 203 endpoints with hold violations.
         0 |       0 |       0 |            0 |    +0.0% | -68.190 | -393.466 | u_scatter.map_write_word[68]$_DFFE_PP_/D
        90 |       0 |     266 |            0 |    +0.0% | -22.059 | -22.059 | u_scatter.map_write_word[68]$_DFFE_PP_/D

The run was stopped after nine minutes. Global route now repairs design rules and setup only
(``flow/pfe_sector/route.tcl``), and hold stays with the margins set after the tree.

Late leaves
-----------

With global-route parasitics the worst hold was -97.9 ps at FF, from ``u_scatter.c_word[65]`` to
the SI pin of ``u_scatter.map_write_word[68]``. That flop's clock arrived at 296.5 ps against
about 165 ps for the rest. Its leaf, ``clknet_leaf_184_clk``, also carried the clock pins of both
cell maps, which the hook had joined to the nearest leaf. The wires down to the macros' pins
made every flop on that leaf late.

Each SRAM clock pin now gets a buffer of its own (``clkbuf_sram_N``), fed from the parent net of
the nearest leaf, so the leaf nets carry flops only. After that change:

==========================  ===============  ================
global route                SRAMs on leaves  own SRAM buffers
==========================  ===============  ================
hold buffers after the tree 1,612            1,284
overflow                    0                0
worst setup (SS), ps        +5.0             +3.5
worst hold (FF), ps         -97.9            -33.1
==========================  ===============  ================

Global route used 16% of the resources on M2 to M5, with no overflow on any layer.

Detailed route
--------------

Detailed routing took 891 s on 8 threads and ended clean.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9314.
   [INFO DRT-0199]   Number of violations = 1147.
   [INFO DRT-0199]   Number of violations = 605.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 177978 um.

Sign-off on this database
-------------------------

The first full sign-off run passed routing, DRC, LVS, placement, grid, macros, bench, coverage,
constraints and exceptions, and showed four faults of the layout.

- Every check that reads the final netlist stopped in Yosys, because the scan enable buffers and
  their output nets had the same names (``scan_en_chain_0``). The same clash left 336 nets
  without parasitics in timing. ``flow/lib/scan.tcl`` now names the nets ``..._net``.
- Clock slew at TT reached 97 ps (60 allowed) on three flops, two of them 23 um from their leaf buffer. The tree
  builder had chosen leaf clusters of 50 um. They are now held to 20 um and 20 sinks.
- Hold missed by 17.7 ps at FF on five endpoints, the worst again a SI pin on a far leaf member.
- Slew at SS reached 338 ps on 11 pins (320 allowed). Design rules are now repaired with a 20%
  slew margin.

The partition was then rebuilt from global placement with these changes. Its figures are in the
sign-off record.
