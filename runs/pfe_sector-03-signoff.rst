Partition sign-off on the rebuilt database
==========================================

The partition was rebuilt from global placement with the changes of the routing record (scan
enable nets named apart, 20 um leaf clusters, a 20% slew margin) and taken to GDS with
``make final-sector``. Sign-off then ran in full:

.. code-block:: text

   signoff run signoff/pfe_sector.toml -j 8 --out build/signoff_sector --record

Flow figures
------------

===============================  =====================
clock tree                       299 buffers, 4 to 5 levels
hold buffers after the tree      1,108 function, 237 shift
global route overflow            0 on M2 to M5
worst setup at global route      +14.8 ps (flow estimate)
worst hold at global route       -8.7 ps (flow estimate)
detailed route                   0 violations
===============================  =====================

Results
-------

================================  =========================
check or figure                   result
================================  =========================
verdict                           SIGNOFF FAIL (23 passed)
worst setup, func SS              +12.8 ps
worst hold, func SS / TT / FF     +19.9 / +6.9 / -11.8 ps
hold misses at FF                 8 endpoints, 30.7 ps in all
clock slew at TT                  23.0 ps (97.1 before)
clock skew / port skew            59.7 / 17.8 ps
router and DRC markers            0 and 0 (17,064 stock markers)
static IR drop                    1.31% VDD, 1.36% VSS
power, test=encode at TT          86.4 mW
cell area / utilization           4,631 um2 / 54.1%
wire length                       178,014 um
================================  =========================

Bench, coverage, mutants, gate simulation, equivalence, crossings, placement, grid, macros,
routing, DRC, LVS, power, clocks, parasitics and the constraint checks passed. The first
database failed gatesim, equiv, crossings, power and parasitics because of the name clash, and
clocks on slew. All of these pass here.

The partition's clock latency, the mean arrival at its registers with extracted parasitics, is
237 ps at SS, 179 ps at TT and 146 ps at FF.

Structure first failed on the 16 constant outputs (bit 7 of each feature byte), which the
interface specifies as 0. They are now listed under ``[[allow]]`` and structure passed on its
own rerun (``--only structure --out build/signoff_sector_structure``).

What failed
-----------

- Hold at FF misses by 11.8 ps on two SRAM data inputs (``u_point_bank_1`` ``wd_in[41]``,
  50 ps hold time) and by 1.5 to 2.1 ps on two scan_in ports and one chain link. The tree step
  repairs hold on placement parasitics, and routing took these paths past its margins. A hold
  round on the routed database is the next step.
- Eight ``scan_out`` ports are driven straight by the last flop of their chain (electrical,
  port_buffers). The stitching script still needs an output buffer at each chain end.
- Static IR drop is 1.31% on VDD and 1.36% on VSS against the 1% share of the partition, worst
  at clock buffers near (65, 40) um between the SRAM rows. The grid is fed over its 26 M6 pins.
- The rtl check finds 3 registers (``u_scatter.f_slot``) and 3 SRAM enables that differ from
  the RTL in its random runs, with 2,431 registers unmatched behind them. Equivalence between the
  final netlist and synthesis passes, so the difference lies between the RTL and synthesis. It
  is not yet understood.

The hand-off views (``make views-sector``) were written from this database into
``build/flow/sector_final_views``: abstract LEF, Liberty at SS, FF and TT with one corner a
session and no driving cells in the SDC, netlist, SPEF and GDS. Their figures were not checked
against flat timing.

These items stand in ``signoff/pending``.
