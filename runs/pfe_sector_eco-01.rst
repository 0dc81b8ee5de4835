ECO run 01: the RCS-gate ECO on the frozen partition's routed database
======================================================================

The ECO stage (``flow/eco/``: ``make eco-sector eco-repair-sector eco-views-sector``, 4 threads)
started from a copy of partition run 05's database after its repair round, the signed-off one
(its md5 equals that of the partition's hand-off views). It ran twice with the same inputs: once in
the project's working build (commit ``05a231d``) and once inside the end-to-end ``make signoff``
(record ``runs/signoff-e2e.rst``). Both gave the same sign-off figures, below.

What the stage did
------------------

- Synthesis of the patched RTL with the frozen settings: 33,645 cells (32,592 frozen).
- Cone comparison (``flow/eco/cone_diff.py``) of the two synthesized netlists, by register name:
  one register with a new fan-in (``u_scatter.b_valid``) and 128 new registers
  (``u_config.rcs_thresholds``), 544 gates in the new cones.
- Copy of those cones into the routed database, every existing cell locked, the new flops
  stitched into the existing chains (16 chains of 318 flops, from 310 to 311), placement in free
  sites near the scatter and the configuration block, incremental routing.
- Repair round with the frozen partition's settings on the extracted parasitics: 7 buffers for
  slew, setup repair of 45 endpoints, 15 hold buffers; 37 cells added or resized, 77 nets
  rerouted; routed with 0 violations.

Changed instances
-----------------

``make eco-changes`` (``flow/eco/changed_instances.py``) compares the ECO's start and its final
database and writes the lists to ``build/eco/changes/`` (working build, commit ``05a231d``). It
counts 1,331 rerouted nets where the sign-off's ``[frozen]`` figure is 1,325; the two count
differently, and the difference of six nets was not traced:

======================  =====  =======  =======  =====  ========
unit                    added  removed  resized  moved  rerouted
======================  =====  =======  =======  =====  ========
``pfe_sector`` (top)        0        0        0      0         1
``u_allocator``             1        0        0      0         4
``u_cell_map_0``            0        0        0      0         2
``u_config``              526        0       14      4       911
``u_encode_sequencer``      1        0        0      0         4
``u_formatter``             0        0        0      0        27
``u_input_fifo``            2        0        0      0         9
``u_matrix_array``          2        0        0      0       100
``u_point_bank_0``          0        0        0      0         2
``u_point_bank_3``          0        0        0      0         1
``u_point_bank_5``          0        0        0      0         1
``u_relu_max``              0        0        0      0         1
``u_reset_pipe``            0        0        0      0         1
``u_scatter``             219        1        2      1       267
total                     751        1       16      5     1,331
======================  =====  =======  =======  =====  ========

The removed cell is the old cone of ``u_scatter.b_valid``. The moved cells are resized cells that
legalization shifted by less than a micron; every other cell stands where it stood. The
floorplan check on the ECO database (``make eco-floorplan-check``) passes: the 11 macros are fixed
at the frozen floorplan's places and orientations, with clear keep-outs.

Sign-off
--------

``signoff run signoff/pfe_sector_eco.toml`` (RTL, bench and model of the patched copy; database
after the ECO's repair round)::

    SIGNOFF PASS pfe_sector_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

That line is the end-to-end run's, with ``--record``, in a checkout outside the project's usual
place, where the lock has nothing to compare with (N/A) and the record is written, not compared.
In the working build the same run had passed 29 checks, lock included, and failed only
``record``, for want of a row in ``runs/signoff.csv``; the end-to-end run wrote those rows.

======================  ============  ==================================
figure                  ECO           frozen (partition run 05)
======================  ============  ==================================
setup slack, SS         +6.5 ps       +12.0 ps
hold slack, FF          +10.0 ps      +10.0 ps
cell area               4,785 um2     4,678.6 um2
wire length             200,090 um    181,210 um
power (workload)        86.4 mW       86.2 mW (estimates: typical-only SRAM views)
======================  ============  ==================================

The ECO's power comes from the ``workload_rcs`` run, a full sector with a typical threshold set,
so it is not the frozen partition's workload.

``[frozen]`` kept ports, pins, pin order and outline with 0 changes, and gave 751 cells added, 1
removed, 16 resized, 5 moved and 1,325 nets rerouted, each inside its goal (at most 900, 5, 20
and 2,000).
