Kilifi-PFE integration notes
============================

Kilifi-PFE is delivered as one hard block, ``kilifi_pfe``, which holds four instances of the hardened partition ``pfe_sector`` around a north-south spine. The SoC sees one clock, one DSP stream on the south edge, one NPU stream on the north edge and the scan ports. Everything below the top's pins, the partitions included, is closed inside the block. These notes are for the SoC integrator, who places and times ``kilifi_pfe``, and for whoever places or rebuilds the partition inside the top. The behaviour at the ports is stated in the Kilifi-PFE interface document and the structure in the Kilifi-PFE specification. Figures below name the run or document they come from.

Instances
---------

``kilifi_pfe`` has no parameters. ``pfe_sector`` has one, ``CHANNELS_PER_CYCLE``, which is 2 in the hardened partition (see the specification, section Partition units). The netlists carry no parameters, so the value cannot be changed at integration.

The die is 399.600 x 303.210 um and the partition outline 180.360 x 142.290 um (specification, sections Floorplan and RTL freeze). The partition's LEF is drawn as the east instance, with every pin on its west edge. The east pair is placed R0 and the west pair MY, so every port edge faces the spine. The partition must never be rotated by 90 degrees, because its SRAMs keep their poly orientation only under R0, MY, MX and R180.

==============  ======  ===================  ===========  ====================
instance        sector  place                orientation  lower left (um)
==============  ======  ===================  ===========  ====================
``u_sector_0``  0       south-east           R0           218.160, 10.800
``u_sector_1``  1       north-east           R0           218.160, 159.840
``u_sector_2``  2       north-west           MY           1.080, 159.840
``u_sector_3``  3       south-west           MY           1.080, 10.800
==============  ======  ===================  ===========  ====================

The positions are those that the top's floorplan script computed in end-to-end runs 02, 03 and 04. The script derives them from the partition's LEF, the channel settings and the spine's width, which follows the top's cell area, so they move if the outline or the spine's logic changes. In those runs the spine was 36.720 um wide (x 181.440 to 218.160), the channel along the south edge 9.72 um and the channel between the north and south pairs 6.75 um. The script fails if either channel exceeds 10 um. Sector n holds the azimuth bins whose top two bits equal n (specification, section Levels).

Pins
----

The partition's signal pins are on M4 at a 0.288 um pitch on its spine edge (x = 0 in the LEF). The y positions below are from the LEF of partition run 04.

=====================  =====  ===================
pin                    layer  y (um)
=====================  =====  ===================
``test_mode``          M4     3.072
``scan_en``            M4     3.360
``scan_in[15:0]``      M4     3.648 to 7.968
``scan_out[15:0]``     M4     8.256 to 12.576
``in_valid``           M4     50.160
``in_data[63:0]``      M4     50.448 to 68.592
``in_ready``           M4     68.880
``rst_n``              M4     70.656
``clk``                M4     71.136
``idle``               M4     71.616
``out_ready``          M4     73.152
``out_valid``          M4     73.440
``out_data[140:0]``    M4     73.728 to 114.048
``VDD``, ``VSS``       M6     straps across the full width (x 1.08 to 179.28), 0.288 um wide, every 2.7 um per net
=====================  =====  ===================

The top's signal pins are on M5. On the south edge ``clk`` and ``rst_n`` sit at the spine centre, ``dsp_*`` east of them, and ``test_mode``, ``scan_en`` and the top's own chains west of them. The chains of the east pair (``scan_in`` and ``scan_out`` bits 8 to 39) leave just east of the spine, and those of the west pair (bits 40 to 71) just west of it. The ``npu_*`` pins are centred on the spine on the north edge. The supply pins are the M9 straps (see Power).

Hand-off views
--------------

``make handoff`` builds both levels and collects their views into ``build/handoff/frozen/``, one folder a level. ``make handoff-eco`` does the same for the RCS-gate ECO into ``build/handoff/eco/``. Each folder has a ``MANIFEST`` of md5 sums (``md5sum -c MANIFEST`` checks it) and a ``SOURCES`` list that names the result file each view was copied or written from. A hand-off that stops on an error leaves no ``MANIFEST``.

=================================  ==========  ===============================================================
file                               level       use
=================================  ==========  ===============================================================
``pfe_sector.gds``                 partition   layout of the routed partition after its repair round
``pfe_sector.lef``                 partition   abstract: outline, pins, obstructions on M1 to M6
``pfe_sector_slow.lib``            partition   timing model at SS (0.63 V, 100 C)
``pfe_sector_typical.lib``         partition   timing model at TT (0.70 V, 25 C)
``pfe_sector_fast.lib``            partition   timing model at FF (0.77 V, 0 C)
``pfe_sector.v``                   partition   gate netlist, with the scan chains stitched
``pfe_sector.spef``                partition   extracted parasitics of ``pfe_sector.v``
``pfe_sector_MODE.sdc``            partition   constraints in mode ``func``, ``shift`` or ``capture``
``kilifi_pfe.gds``                 top         layout of the routed top with the four partitions merged
``kilifi_pfe.v``                   top         gate netlist, each partition a ``pfe_sector`` cell
``kilifi_pfe.spef``                top         extracted parasitics of the top's own nets
``kilifi_pfe_MODE.sdc``            top         constraints in mode ``func``, ``shift`` or ``capture``
=================================  ==========  ===============================================================

Each Liberty model is written in an OpenROAD session of its own with one corner loaded, because with several corners loaded every model gets the slow clock-to-output. The models time only the port registers, since no SRAM path reaches a partition pin. The fakeram views are typical only, so all three partition models and every figure that rests on SRAM timing or power are estimates. Bit 7 of every feature byte (``out_data[8n+7]``) is tied low inside the partition and has no arc in the models, and the top's SDC sets those pins to a constant 0 for that reason.

The top has no abstract or timing model of its own. For the SoC it is a hard block, timed with ``kilifi_pfe_func.sdc`` on ``kilifi_pfe.v`` with both SPEF files, or with the partition models in place of ``pfe_sector.v``.

The SDC files are plain SDC and can be read without the project's tree. The committed constraints in ``constraints/pfe_sector/`` and ``constraints/kilifi_pfe/`` source each other and a sign-off Tcl file that measures the built clock tree, and each port budget counts from the mean clock arrival at the level's registers through a ``-reference_pin`` on the register nearest that mean. The hand-off target therefore reads each mode in OpenROAD on the routed database with its SPEF, with the slow, typical and fast corners loaded, and writes it out with ``write_sdc``. The reference pin is then fixed in the file. It names a register of that netlist, so the SDC files hold only for the netlist they were written with. Times are in ps and capacitances in fF, as in the ASAP7 libraries, and the clock is propagated. Each written file is read back on the hand-off netlist alone, and any warning or error fails the hand-off.

For flat timing, the partition netlist and SPEF go into every instance:

.. code-block:: tcl

   read_verilog pfe_sector/pfe_sector.v
   read_verilog kilifi_pfe/kilifi_pfe.v
   link_design kilifi_pfe
   read_spef kilifi_pfe/kilifi_pfe.spef
   foreach sector {u_sector_0 u_sector_1 u_sector_2 u_sector_3} {
       read_spef -path $sector pfe_sector/pfe_sector.spef
   }
   read_sdc kilifi_pfe/kilifi_pfe_func.sdc

This is what ``make flat-timing`` does with the flow's results.

Clock
-----

There is one clock, ``clk``, at the top's south edge. Each partition's ``clk`` is the output of its tap, a clock gate in the spine beside the partition's ``clk`` pin, so the top's SDC defines no clock at the partition pins. The clock must run throughout reset, because the reset is synchronous.

=========================================================  ======  ======  ======  ==============================================
figure                                                     SS      TT      FF      source
=========================================================  ======  ======  ======  ==============================================
partition: mean clock arrival at its port registers        241 ps  181 ps  147 ps  end-to-end run 05, sign-off
top: mean clock arrival at port registers, from ``clk``    569 ps  423 ps  343 ps  end-to-end run 05, sign-off
=========================================================  ======  ======  ======  ==============================================

The partition figures are also given in the specification, section Timing budgets. Whoever rebuilds the partition must keep its insertion delay near them or rebuild the top's tree, since the top delays each tap's output to place the partition's port registers near the spine stations that talk to them.

The boundary has a skew budget of 40 ps at FF (specification, section Timing budgets). Each side's constraints assume that the other side's clock may be 40 ps late. In the partition's SDC that is the minimum input delay of -8 ps and the minimum output delay of -40 ps, and in the top's SDC a hold uncertainty of 50 ps (10 ps plus 40 ps) on the partition ``clk`` pins and on the clock pins of the spine registers that capture partition outputs. An uncertainty set on a pin takes the place of the clock's for both checks there, so the same pins also carry the clock's 30 ps setup uncertainty. In end-to-end run 05 the flat timing gave these skews at FF between the spine and each partition's port registers, into the partition and out of it, with the worst boundary hold slack beside them:

==============  ============  =============  ===============  ================
instance        skew in, FF   skew out, FF   worst hold in    worst hold out
==============  ============  =============  ===============  ================
``u_sector_0``  26.4 ps       40.7 ps        49.9 ps          47.6 ps
``u_sector_1``  27.5 ps       16.6 ps        53.0 ps          43.7 ps
``u_sector_2``  32.1 ps       13.5 ps        49.2 ps          46.5 ps
``u_sector_3``  6.4 ps        40.8 ps        61.9 ps          44.8 ps
==============  ============  =============  ===============  ================

The skew out of ``u_sector_0`` and ``u_sector_3`` is 0.7 and 0.8 ps beyond the 40 ps budget. In both the latest spine register that captures a partition output is ``capture_valid`` of the partition's egress station, which the top's first repair round gave a clock buffer of its own for its clock slew; hold on those crossings is still met by 47.6 and 44.8 ps in the flat netlist. Every other skew is within the budget, though four of them are above the 15 ps aim.

Final-run figures
~~~~~~~~~~~~~~~~~

From end-to-end run 05 (record ``runs/signoff-e2e-05.rst``, commit ``e3a396c``): the frozen
partition, the top after its second repair round, the ECO partition and the ECO top, which is the
frozen top's database with the ECO partition's views.

=================================================  ========================  ========================
figure                                             frozen                    ECO
=================================================  ========================  ========================
partition clock arrival at SS, TT, FF              241, 181, 147 ps          246, 184, 149 ps
top clock arrival at SS, TT, FF                    569, 423, 343 ps          569, 423, 343 ps
worst skew at FF into a partition (budget 40 ps)   32.1 ps (``u_sector_2``)  34.8 ps (``u_sector_2``)
worst skew at FF out of partition (budget 40 ps)   40.8 ps (``u_sector_3``)  38.4 ps (``u_sector_0``)
worst boundary hold at FF, flat                    43.7 ps (func)            46.0 ps (func)
worst boundary setup at SS, flat                   166.8 ps (func)           170.9 ps (func)
static IR drop, partition (share 1%)               0.39%                     0.39%
static IR drop, top (share 2%)                     1.93% (estimate)          1.94% (estimate)
=================================================  ========================  ========================

The ECO partition's clock comes 4.5 ps later at SS than the frozen one's, from the new flops on its
tree; the top was not changed for it.

Power
-----

The partition's supply pins are its M6 straps. The top's grid joins them from M7 and carries the die's current from the SoC's bumps on M8 and M9. The layers below are those of the top's floorplan script as it stands.

=======  ==========  ================  ==============================================
layer    width (um)  pitch (um)        role
=======  ==========  ================  ==============================================
M1, M2   0.018       every row         rails of the spine's cells
M5       0.12        5.4               spine straps
M6       0.288       5.4               spine straps
M7       0.544       5.4               whole die, crosses every partition's M6 pins
M8       1.8         5.6               whole die, east-west
M9       4.0         10.0              whole die, north-south, block pins of ``kilifi_pfe``
=======  ==========  ================  ==============================================

The bumps are taken as an array at a 43.2 um pitch, centred on the die, with VDD and VSS alternating along rows and columns (9 x 7 bumps). Each bump is a 16 um pad over the M9 straps of its own net (specification, section Power). The SoC's bump plan must give at least this density, or the top's IR drop must be analysed again with the real one.

The static IR drop limit is 3% per rail, shared out between the levels because their drops add:

==========  =====  ===================  =========================================  ==================================
level       share  fed at               figure                                     source
==========  =====  ===================  =========================================  ==================================
partition   1%     its M6 pins          0.39% on VSS and 0.35% on VDD              end-to-end run 05, sign-off
top         2%     M9 under the bumps   1.93% on VDD and 1.92% on VSS              end-to-end run 05, sign-off
==========  =====  ===================  =========================================  ==================================

Both figures are estimates, since the current comes from the fakeram power views. Top run 05 had M8 and M9 straps at a 21.6 um pitch and failed its share with 6.32%; the grid above, for which the specification (section Power) predicts about 1.6%, gives 1.93%.

On the encode workload at TT the partition draws 86.2 mW, of which 69.9 mW is in the SRAMs (partition run 04), and the whole block 354.4 mW (end-to-end run 05, which also gives the partition's 86.2 mW). Both figures are estimates, since they rest on the fakeram power views.

Scan
----

Full scan has 16 chains in each partition and 8 in the top, and every chain stays within one level. Chain k of ``u_sector_n`` is on ``scan_in`` and ``scan_out`` bit 8 + 16n + k of ``kilifi_pfe``.

==================  ======  ============================  ==================  ==============================================
chains              count   ``kilifi_pfe`` ports          partition ports     scan flops
==================  ======  ============================  ==================  ==============================================
top                 8       ``scan_in[7:0]``              none                8,433 (end-to-end run 05)
``u_sector_0``      16      ``scan_in[23:8]``             ``scan_in[15:0]``   4,964, 310 or 311 a chain (end-to-end run 05)
``u_sector_1``      16      ``scan_in[39:24]``            ``scan_in[15:0]``   as ``u_sector_0``
``u_sector_2``      16      ``scan_in[55:40]``            ``scan_in[15:0]``   as ``u_sector_0``
``u_sector_3``      16      ``scan_in[71:56]``            ``scan_in[15:0]``   as ``u_sector_0``
==================  ======  ============================  ==================  ==============================================

``scan_out`` uses the same bit ranges. The chains are stitched by location after global placement, so their order is known only from the gate netlists. The hand-off carries no separate scan description.

=============  =============  ===========  ==========  ===============================  ===============================
mode           ``test_mode``  ``scan_en``  period      top ports, input and output      partition ports
=============  =============  ===========  ==========  ===============================  ===============================
``func``       0              0            940 ps      380 ps and 420 ps                470 ps each way
``shift``      1              1            10 ns       4,000 ps each way                5,000 ps each way
``capture``    1              0            10 ns       4,000 ps each way                5,000 ps each way
=============  =============  ===========  ==========  ===============================  ===============================

Shift runs at 100 MHz. ``test_mode`` opens every clock gate, the partition taps included, through its test enable. Both ``test_mode`` and ``scan_en`` are constant in every mode's SDC. The SoC must set ``test_mode`` before a test and hold it through the test, and may change ``scan_en`` only between shift and capture, because the implementation gives their paths 10 cycles of the function clock and sign-off does not time them.

Reset
-----

``rst_n`` is synchronous and active low, and must stay low for at least 8 cycles of ``clk`` (interface document, section Reset). The registers that drive ``dsp_ready`` and ``npu_valid`` take ``rst_n`` straight from the pin, so both ports are low from the first edge of the reset. All other logic takes it through the two-stage reset pipe ``u_reset_pipe``, and each partition registers it once more at its port. ``dsp_ready`` rises at most 300 cycles after ``rst_n`` rises, once the initializers have cleared the cell maps and pillar tables. ``rst_n`` is timed as an ordinary input, with the 380 ps input budget in function mode.

Idle and the partition taps
---------------------------

Each partition's clock is stopped at its tap between frames, which is how the block meets its idle power target. A tap (``u_tap_0`` to ``u_tap_3``, module ``pfe_partition_tap``) stays on while reset or initialization is not over, while a word for its partition is anywhere in the spine, for 8 cycles after the last word sent to the partition, and while the spine's registered copy of the partition's ``idle`` is low. The exact rule is in the interface document, section Partition taps. The 8-cycle hold covers a word that is still on its way while ``idle`` is high from earlier work, which is the failing case of row R8 in the Kilifi-PFE design review. After reset every tap stays forced on until every partition has shown ``in_ready`` high.

``idle`` is not a port of ``kilifi_pfe``, so the SoC has nothing to connect. For the partition placer, ``idle``, ``clk`` and ``rst_n`` sit together at mid-height of the spine edge. The top's placement fixes each tap's clock gate in the spine row beside its partition's ``clk`` pin before global placement, so the gated clock is a short stub and the tap controller settles around the gate.

Configuration
-------------

The block has no register port. Configuration words arrive on the DSP stream with bits [63:62] = 11, the address in bits [61:54] and the data in bits [47:0]. The spine sends every configuration word to all four partitions unchanged, in DSP order, and a partition ignores every address that it does not hold (interface document, section Configuration).

==============  ================================================  =============================  =====
address         contents                                          partition                      reset
==============  ================================================  =============================  =====
0x00 to 0x0F    weights of channel n = address, six INT8          frozen and ECO                 0
0x10 to 0x1F    bias of channel n = address - 16, 16 bits         frozen and ECO                 0
0x20            requantization shift, 4 bits                      frozen and ECO                 0
0x30 to 0x3F    RCS threshold of range band b = address - 48      ECO only, ignored when frozen  0
==============  ================================================  =============================  =====

Addresses 0x30 to 0x3F apply only to the ECO partition. It drops a detection before the scatter when the detection's RCS is below the threshold of its range band (interface document, section RCS gate (ECO partition only)). For example, the word ``0xCCC0000000000005`` sets the threshold of band 3 to 5 in an ECO partition and does nothing in a frozen one. Every threshold is 0 after reset, and since no RCS is below 0, an ECO block whose thresholds are never written gives exactly the grids of the frozen block. One configuration stream can therefore serve both.

RCS-gate ECO
------------

The ECO partition keeps the frozen outline, pins and macro placement, and its top keeps the same floorplan, so every pin and position above holds for both designs. Its constraints are the frozen ones, because the gate adds no port and no clock. The gate adds 128 threshold flops to the scan chains, which grow to 318 or 319 flops each without a change to any scan pin. ``make handoff-eco`` collects the ECO partition's views and the ECO top into ``build/handoff/eco/``.

Spare cells and the metal-only ECO
----------------------------------

Built with ``SPARES=1``, both levels hold spare cells in their base layers, so that a later change can be made in the metal masks alone. Release 1.0 and the default build hold none, and the metal-only ECO below is deferred. They are 13-cell clusters (two inverters, a NAND2, three NOR2, an AOI21, an OAI21, an XOR2, an XNOR2, a ``BUFx4f``, a ``DFFHQNx1`` and the ``TIELOx1`` that ties them), named ``spare_<cluster>_<role>``, fixed in place, with every input on the cluster's tie net and every output open. The partition holds 75 clusters on a 15 x 15.12 um grid over its rows, including its bank channels, and the spine 57 in three columns along its length. They take no port, no pin and no chain position, and the spare flop's clock is tied, so neither the timing views nor the scan interface change. Their leakage is in the power figures.

The metal-only ECO rounds feature 3 to nearest (interface document, section Doppler rounding). It is made on the RCS-gate partition with 28 of its spares and the changed nets only, so the metal-ECO partition keeps every cell, pin, outline and base layer of the RCS-gate partition, and its top is that top with new views. Its constraints are the frozen ones. ``make handoff-metal`` collects its views into ``build/handoff/metal/``. A receiver of the metal-ECO partition must expect the new rounding in every grid. Its configuration stream is that of the RCS-gate partition.

What was run
------------

``make signoff`` in end-to-end run 05 (commit ``e3a396c``) built the hand-off views of both designs from its own signed-off databases: ``make collect-handoff`` took 9 minutes, wrote 17 files with their ``MANIFEST`` into ``build/handoff/frozen/``, and read each of the six SDC files back on its netlist without a warning; ``make handoff-eco`` did the same for the ECO into ``build/handoff/eco/``.

The step failed, as it must, on a missing top results folder (it named the four missing files) and on a partition netlist in which the register used as the reference pin had been renamed (the read-back stopped at ``pin 'u_formatter.offset_x[1]$_DFFE_PP_/CLK' not found``). ``make handoff`` with its build prerequisites has not been run (``make signoff`` runs ``make collect-handoff`` on the databases that it has built). ``make handoff-metal`` has not been run, since no metal-ECO database has been built yet.
