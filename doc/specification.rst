Kilifi-PFE specification
========================

Kilifi-PFE turns the detections of an imaging radar into a bird's-eye grid of 16 INT8 features per cell, which it streams to the NPU. The SoC has one encoder, shared by all radar heads. It is built in ASAP7 at 1.064 GHz (940 ps) as a top level, ``kilifi_pfe``, that holds four copies of one hardened partition, ``pfe_sector``. Each partition owns one azimuth sector of 4,096 cells and 11 SRAM macros, so the chip has 44. The top is a north-south spine between the partitions. It parses the DSP stream, removes the ego velocity from each Doppler, routes each detection to its sector, and merges the four result streams onto the NPU port.

The behaviour at the ports, the packet formats, the arithmetic and the configuration map are stated in the Kilifi-PFE interface document. This document covers the structure behind them: units, memories, clocks, floorplan, budgets and power.

Operation
---------

A frame is a START header, a burst of detections and an END header. START carries the pose delta since the previous frame and the ego velocity, and advances the frame number. Detections are scattered into the partitions as they arrive. At END every partition encodes its sector and streams its whole grid, one beat per cell in ascending cell order, with all-zero beats for empty cells. The spine interleaves the four streams, so the NPU receives 16,384 beats a frame. After the grid is out, the partitions go idle and their clocks are stopped at the spine until the next packet.

Points are kept for four frames. Each point slot carries a two-bit frame tag, and a point's age at encode is the frame number minus its tag, modulo 4. The encode pass also ages the store. It drops every point of age 3 from its pillar after using it, and frees a pillar whose last point is dropped. A new point for a full pillar replaces the pillar's oldest point, so a busy cell always shows its latest points.

Levels
------

=========  ===============  ==========================================================  ======  ==================
level      module           instances                                                   macros  cells at synthesis
=========  ===============  ==========================================================  ======  ==================
top        ``kilifi_pfe``   1                                                           0       41,685
partition  ``pfe_sector``   ``u_sector_0`` (SE), ``u_sector_1`` (NE),                   11      32,592 each
                            ``u_sector_2`` (NW), ``u_sector_3`` (SW)
=========  ===============  ==========================================================  ======  ==================

Sector n holds the azimuth bins whose top two bits equal n. The east pair is placed R0 and the west pair MY, so the four instances share one layout.

Size
~~~~

The planned size of each level is its synthesized cell count at C = 2 with the frozen RTL. The synthesis reports of partition run 04 and of end-to-end run 04 give the counts in the table above, which leave out the 11 macros and the four partitions. The requirements estimated 24,000 and 16,000. The figure ``cells`` in each level's limits (48,000 for the partition and 32,000 for the top) sets the specification's size ceiling and is not a planned count. Sign-off allows up to 1.5 times it in synthesized cells, buffers and ties aside, which is 72,000 and 48,000. Its size check counted 28,898 cells in the partition, in run 04 and again in end-to-end run 04, and 38,311 in the top (end-to-end run 04; 36,114 in release 1.0).

The top is about 2.6 times its estimate. To see where the cells go, ``make units-top`` synthesizes the top RTL again with the flow's top settings, except that every unit below is kept as a module of its own (``SYNTH_WRAPPERS`` extended by the unit modules), and counts each unit's cells and flops (``scripts/unit_cells.py``). The kept boundaries change what synthesis can share, so the units add up to 406 cells fewer than the flat synthesis. The flop count, 8,433, is the same in both. Every unit's count includes its clock gate. The table is from ``make units-top`` at commit ``d56a928``, whose top RTL and synthesis settings end-to-end run 04 built.

=====================================================  ======  =====  ======
unit                                                   cells   flops  share
=====================================================  ======  =====  ======
spine stations (``u_station_0`` to ``u_station_3``)    14,704  3,132  35.6%
egress stations (``u_egress_0`` to ``u_egress_3``)     18,904  3,996  45.8%
egress merge (``u_merge``)                             2,311   442    5.6%
Doppler correction without its table (``u_doppler``)   2,077   382    5.0%
cosine table (``u_doppler.u_cosine_table``)            747     0      1.8%
packet parser (``u_parser``)                           509     102    1.2%
ingress port (``u_ingress``)                           1,650   329    4.0%
sector router (``u_router``)                           75      0      0.2%
partition taps (``u_tap_0`` to ``u_tap_3``)            288     48     0.7%
reset pipe and top-level buffers and tie               14      2      < 0.1%
total                                                  41,279  8,433  100%
=====================================================  ======  =====  ======

The FIFOs explain most of the difference. Their storage is 6,328 flops, 75% of the top's flops: six beats of 141 bits in each egress station, eight words of 64 bits in each south station and thirteen in each north station, and four words in the ingress skid buffer. The depths follow from the round trips of the registered ready signals and, at the spine stations, from the margin that keeps a partition supplied (see Taps and idle), so a station cannot be made shallower without losing its rate. ASAP7 has no flop with an enable, so every stored bit also takes a multiplexer that holds it and its share of the read multiplexer. Each station has 5.2 to 5.9 cells for every bit it stores, and the spine and egress stations together take 33,608 cells, 81% of the top. The Doppler correction and its table add 2,824 cells, for a radix-4 Booth multiply of the 16-bit velocity by the 15-bit cosine in a nine-row carry-save tree, 382 flops over its four stages, and a 256-entry cosine table in gates. All the other units together take 4,847 cells.

Top units
---------

==========================  ===============================================================================
unit                        job
==========================  ===============================================================================
``pfe_ingress_port``        capture register and skid buffer at the ``dsp_*`` pins
``pfe_packet_parser``       kind decode, two-beat START, open-frame state, tap wake-up
``pfe_doppler_correction``  cosine table by azimuth bin and a pipelined multiply
``pfe_sector_router``       one sector for a detection, all four for START, END and configuration
``pfe_spine_station``       FIFO stages toward the north partitions and at each partition edge
``pfe_partition_tap``       tap controller and clock gate next to each partition's ``clk`` pin
``pfe_egress_station``      one receiving FIFO per partition
``pfe_egress_merge``        round-robin arbiter with the frame barrier, output register at the north pins
``pfe_reset_pipe``          reset registers, fanned out to the partitions
==========================  ===============================================================================

The parser raises a partition's tap enable as soon as it decodes a packet for that partition, so the clock wakes while the word is still in the Doppler stages.

Partition units
---------------

=========================  ===============================================================================
unit                       job
=========================  ===============================================================================
port registers             every ``in_*``, ``out_*``, ``idle`` and ``rst_n`` bit registered at the spine edge
``pfe_config``             weights, biases, shift and the cumulative pose for ages 1 to 3
``pfe_scatter``            read-modify-write of the cell map and pillar table, slot choice, point write
``pfe_allocator``          free-pillar bitmap with a precomputed lowest free pillar
``pfe_initializer``        clears both cell-map macros and the pillar table after reset, in 256 cycles
``pfe_encode_sequencer``   scans the map in cell order, stages the pillar entry and the eight bank words
``pfe_formatter``          pose correction by age and saturation to six INT8 features
``pfe_matrix_array``       six features by C channels of INT8 multiply-accumulate, bias, shift, saturation
``pfe_relu_max``           ReLU and the per-cell running maximum
``pfe_output_stage``       output FIFO and the dense cell-order stream
=========================  ===============================================================================

C sets how many of the 16 channels are computed each cycle, so a point takes 16/C cycles, rounded up (6 at C = 3). A pillar of n points takes at least n x 16/C cycles. The output stage has two result entries (``RESULT_DEPTH``), and a pillar holds one from its first point until its beat leaves the result FIFO, n x 16/C + 11 cycles later. A run of adjacent n-point pillars therefore takes the larger of n x 16/C and (n x 16/C + 11)/2 cycles a pillar on average. One-point pillars take 9.5 cycles each at C = 2, 8.5 at C = 3 and 7.5 at C = 4. The bank words of a pillar are read while the pillar before it issues its last point, so the fetch adds no time.

A full partition of 2,048 points takes 2,048 x 16/C cycles of compute, which is 16,384 at C = 2. A full partition whose pillars are spread over the cell order encodes in about that time. With the pillars packed at one end, the 3,840 zero beats of the other cells are added.

C cannot be 1. Take the worst frame for the grid-out bound, in which all 256 full pillars of every sector sit at the end of the cell order. The 15,360 zero beats of the other cells leave through the one NPU port first, and only then can the compute of the full cells be sent. That is about 15,360 + 2,048 x 16 = 48,100 cycles at C = 1, over the 40,000-cycle limit, and about 31,700 at C = 2. C is therefore 2, 3 or 4, and it is set at the first synthesis to bring the partition nearest 24,000 cells.

The first synthesis gave these counts, so C is 2:

===  ===========  ============
C    cells        cell area
===  ===========  ============
2    32,422       4,100 um2
3    35,854       4,520 um2
4    39,715       4,990 um2
===  ===========  ============

All three are above the 24,000-cell estimate. The storage of the port FIFOs, the staging registers and the configuration take most of the difference. The frozen RTL's count at C = 2 is the planned size (see Size).

Memories
--------

============  ======================  =====  ==================================================================
name          macro                   count  organization
============  ======================  =====  ==================================================================
cell map      ``fakeram_256x128``     2      cell c in macro c[11], address c[10:3], 16-bit lane c[2:0]
pillar table  ``fakeram7_256x32``     1      one word per pillar: 8-bit slot mask and eight 2-bit frame tags
point banks   ``fakeram_256x64``      8      slot n of pillar p at address p of bank n
============  ======================  =====  ==================================================================

A map lane holds a valid bit (bit 15) and the pillar index (bits 7 to 0). A bank word holds fine x, y and z, the corrected Doppler and the RCS. Every macro is single-port, takes one access a cycle, and gives read data one cycle after the address. Read data is valid only in that cycle, so the encode keeps the pillar entry and the eight bank words in staging registers. Each macro sits behind a wrapper in the RTL (``pfe_sram_256x128``, ``pfe_sram_256x64``, ``pfe_sram_256x32``).

The kit's simulation models OR every write into the old word and start unknown. We therefore keep our own models of the three macros, with plain overwrite, for our simulations and as the macros' models in sign-off. After reset the initializer writes every map and pillar-table word to zero before any port is ready.

The scatter takes a detection every second cycle. The map and the pillar table alternate read and write slots, so each sees one read and at most one write per detection. Because the SRAM outputs are registered for timing, a detection's read comes before the previous detection's write. Back-to-back hits on one map word, or on one pillar entry, are therefore merged. The second detection takes the first one's updated word from the pipeline instead of the SRAM, in one cycle and without a stall.

The fakeram views are typical-only, so every figure that depends on their timing or power is an estimate. Their instances are derated by 10% in timing.

Clocks, resets and modes
------------------------

There is one clock, ``clk``, at both levels. A partition's clock is ``clk`` behind its tap, a clock gate at the spine, so the partitions need no clock definition of their own at the top.

The reset ``rst_n`` is synchronous and active low, because no ASAP7 scan flop has an asynchronous reset. The top registers it in two stages and sends it to each partition, which registers it once more at its port. While any stage holds the reset, every tap is forced on, and ``dsp_ready`` and every ``in_ready`` are low until the initializers finish. The minimum reset length of 8 cycles covers the two top stages, the tap's clock-gate latch, the partition's port register and one edge at which every partition register sees the reset, with margin.

=============  =============  ===========  ===========  ========================
mode           ``test_mode``  ``scan_en``  period       corners
=============  =============  ===========  ===========  ========================
``func``       0              0            0.94 ns      SS, FF (hold), TT
``shift``      1              1            10 ns        SS, FF
``capture``    1              0            10 ns        SS, FF
=============  =============  ===========  ===========  ========================

Uncertainty is 30 ps for setup and 10 ps for hold in every mode. Every cell and net gets a 5% OCV derate, and the SRAMs 10%. ``test_mode`` opens every clock gate through its test enable. Full scan has 16 chains per partition and 8 in the top, each chain within one level.

Taps and idle
-------------

A partition's ``idle`` is high when it holds no word, no beat and no work. It counts its port registers and FIFOs as work and is 0 in and right after reset, on both sides of the link. A tap closes only when the spine holds nothing for its partition, at least 8 cycles have passed since the spine last sent that partition a word, and the spine's copy of ``idle`` is high. The 8 cycles cover the trip of a word from the spine's port-side register into the partition's input FIFO (two edges) and the return of ``idle`` low through the partition's and the spine's registers (two more), with margin. A plain rule of seeing ``idle`` low and then high after each word is not enough, because ``idle`` can still be high from earlier work while the word is on its way, and the tap would then close on it. After reset the taps stay forced on until every partition's ``in_ready`` has been seen high.

Ready is registered on both sides of every boundary, so a receiver keeps getting beats for a round trip after it lowers ready. Every receiving port (the partition input, each egress station, and the spine stations) has a FIFO with room for the round trip, and its ready means that much free space.

A spine station raises its ready when it holds at most its margin, the words beyond the round trip, and its next word arrives a round trip later: 7 cycles at the south stations and 9 at the north stations, which also pass the relay twice. The margin must keep the partition supplied until then. In a back-to-back stream the partition's input rule (five free entries of eight) makes it take seven words in seven cycles and then none for seven, so the station drains in bursts. The margins come from a simulation of such a stream into each sector (``tests/station_margin``), which counts the words in the partition's input FIFO whenever its scatter takes a detection:

========  ==========  ==========================================================  ======
stations  round trip  fewest words in the partition's FIFO at a take              margin
========  ==========  ==========================================================  ======
south     7           1 at a margin of 0, 2 at margins of 1 to 6                  1
north     9           runs dry at margins of 1 and 2, 1 at 3, 2 at 4 to 6         4
========  ==========  ==========================================================  ======

With these margins every partition keeps one word behind the one it takes, so a sector takes a detection every second cycle at ``dsp_*`` as at its ``in_*``. The south stations hold 8 words and the north stations 13. The check fails if a sector keeps fewer than two words at a take.

Timing budgets
--------------

The top's ports have 380 ps of input delay and 420 ps of output delay, counted from the mean clock arrival at their registers.

Every partition port is registered on both sides of the boundary, so a crossing is one flop, a short wire and one flop. The partition budgets start at half the period outside the partition for inputs and for outputs (470 ps), and are confirmed by flat timing of the routed top with each partition's extracted netlist.

Matching the clock trees alone does not hold at FF, because wire and cell delays scale differently between corners. Take a crossing at FF with a launch clock-to-output of 32 to 47 ps, 30 ps of skew, 10 ps of hold uncertainty and about 10 ps of OCV on the unshared clock path. It misses hold by 4 to 19 ps on about 840 boundary bits. Hold across the boundary is therefore budgeted. Each side's constraints assume that the other side's clock may be 40 ps late at FF, through minimum input and output delays, so each level's own hold repair covers its receiving registers. The top's tree aims to clock the spine stations that talk to a partition within 15 ps of that partition's port registers, with the partition's insertion delay taken from its timing view. Port registers are not SLVT.

The partition's clock latency, the mean arrival of its clock at its registers after routing with extracted parasitics, is 241 ps at SS, 181 ps at TT and 147 ps at FF. The top's tree delays each tap's output until the partition's port registers sit within 10 ps of the mean arrival at the spine stations that talk to them.

The scatter's SRAM-to-SRAM loop is the tightest structural path. From 940 ps we take 30 ps of uncertainty, 240 ps of SRAM clock-to-output (218 ps derated by 10%) and 55 ps of SRAM setup, which leaves about 615 ps for the lane select, the merge mux and the address mux. The pillar-table read that follows a map read is one such path.

The ingress path from the capture register at the DSP pins to a partition's input port register is at most 10 cycles when nothing contends. It takes the parser, four Doppler stages, the station FIFO and the port-side register, 8 cycles to the south pair, and one relay stage more to the north pair (9 cycles). The wake-up of the partition's tap takes 2 cycles and overlaps the Doppler stages.

Floorplan
---------

Partition
~~~~~~~~~

The partition is drawn as the east instance, with the spine to its west. Every port lies on the west edge, ``in_*`` on its southern half and ``out_*`` on its northern half. Macros keep their poly orientation (R0, MY, MX or R180), so their pins, all on their left edge on M4, face west or east. They stand in a regular array around the data flow::

              spine edge                                               east
      +-------+-------------------------------+------------------------+
      | out_* |  B4 |c| B5      B6 |c| B7     |  CM0 |c| CM1           |
      |       |  north bank tier (42 um)      |  map pair (84 um)      |
      | port  +-------------------------------+  scatter in the street |
      | band  |  staging, formatter, matrix   +------------------------+
      |       |  array, ReLU and max          |  allocator, scatter    |
      | in_*  +-------------------------------+            |c| PT       |
      |       |  B0 |c| B1      B2 |c| B3     |                        |
      +-------+-------------------------------+------------------------+

Banks stand in facing pairs (MY then R0) that share a pin channel of about 10 um. The channel opens onto the central band, where the encode datapath sits at the centroid of the eight banks, and holds the hold buffers of the banks' inputs. The map macros face each other across a street that holds the scatter, beside the pillar table. The port band on the spine edge holds the port registers, the configuration registers and the FIFOs.

The macros add up to 8,778 um2 (2 x 16.72 x 84, 8 x 16.72 x 42 and 8.36 x 42). Partition utilization is the area of standard cells and macros over the core area, measured at the floorplan with the scan netlist. It starts at 53%. With about 3,100 um2 of cells the core is about 22,400 um2, near 160 x 140 um. The outline is computed by the floorplan script from the synthesized area, and at RTL freeze it is fixed. With 4,453 um2 of cells in the scan netlist the core is 178.200 x 140.130 um (die 180.360 x 142.290 um). The height is set by the macro column at the east end (map pair, pillar table and a 14 um gap between them), and the width by the area.

The partition routes signals on M1 to M5. Its grid has M1 and M2 rails and M5 and M6 straps at a 2.7 um pitch, and its supply pins are on M6. Macros get M5 straps across their M4 supply pins. At a 5.4 um pitch the rails between the SRAM rows dropped 1.36%, over the partition's 1% share.

Top
~~~

The top places ``u_sector_1`` (NE) and ``u_sector_0`` (SE) east of the spine, and ``u_sector_2`` (NW) and ``u_sector_3`` (SW) west of it, mirrored. Each partition's port edge abuts the spine. The spine is about 30 um wide, with the ingress logic at its south end, the taps and stations at mid-height of each partition edge, and the egress merge at its north end. The only other space is plain routing channels of at most 10 um, between the north and south pairs and along the south edge for the scan pins. The die is then about 2 x 160 + 30 = 350 um wide and 2 x 140 + 10 = 290 um tall in the plan. With the partition outline above and a spine of 36.72 um, it is 399.600 x 303.210 um. The spine width follows from area, since 6,079 um2 of top cells over 301 um of spine at 55% need 36.7 um, while the 418 signals that cross mid-spine need only 13 um of tracks. DSP pins are on the south edge and NPU pins on the north edge. The top routes signals on M1 to M7, has its grid on M8 and M9, and joins each partition's M6 pins from M7.

Power
-----

The idle target is met by stopping each partition clock at its tap whenever ``idle`` is high and nothing is pending for it, by enable-gated clocks on the spine stations, and by holding every SRAM's chip enable low when it is not accessed. Idle standard-cell power between frames must stay at or below 15% of sustained full load. Our own script measures both from one workload run, which has a full-load window and an idle window.

For IR analysis each 256x64 or 256x32 macro draws 3 mW and each 256x128 5 mW, 37 mW a partition. The static drop is at most 3% per rail in total, shared out as 1% inside a partition, fed at its M6 pins, and 2% at the top, fed at M9 points that stand for the SoC's bumps. SLVT cells are at most 28% of the cells at each level and flat.

The SoC's bumps are taken as an array at a 43.2 um pitch, centred on the die, with VDD and VSS alternating along rows and columns. That gives 9 x 7 bumps on the 398 x 303 um die, and each rail's nearest bumps are 61 um apart on the diagonal. Each bump is a 16 um pad over the M9 straps of its own net, and three points on each such strap under the pad (at the pad's centre and 6 um either side) are the IR sources. With four partitions at about 86 mW each, the die draws about 0.5 A, or some 16 mA a bump.

The top's grid is sized from that current. Sign-off gives M7, M8 and M9 a sheet resistance of 0.401 ohm a square. Between the bumps the current spreads through M8 (east-west) and M9 (north-south) in parallel, so the pair acts as one sheet of 0.401 ohm over the share of a layer that one net covers. The first routed top (top run 05) had 1.6 um straps at a 21.6 um pitch, a share of 7.4% and about 5.4 ohm a square, and dropped 44.2 mV (6.32%) on VDD. At a fixed bump pattern and current the drop scales with the sheet resistance, so 1.6 um straps at 5.4 um (29.6% a net) predicted 11 mV (1.6%).

Top run 06 was built so and dropped 14.9 mV (2.13%) on VDD and 15.9 mV (2.27%) on VSS, in both cases at the centre of a partition, while no spine cell dropped more than 3.9 mV. About 4 mV therefore lies not in the mesh but between it and the partitions' M6 pins. A partition draws some 120 mA through M7 straps that crossed its M6 pins every 10.8 um a net, and through the via arrays at those crossings. M7 allows no strap wider than 0.544 um, so its pitch is halved to 5.4 um. M8 allows no strap wider than 2 um, and straps over 1 um wide need 1 um of spacing, which caps a net near a third of M8. M8 therefore has 1.8 um straps at 5.6 um (32%), and M9, which has no width limit, 4 um straps at 10 um (40%), so that each 16 um bump pad still covers one or two straps of its net. Sign-off's own IR check, run on the routed database of top run 06 with only its grid built again, read 2.04% with the M7 change alone, 2.00% with the M8 and M9 change alone, and 1.82% (12.7 mV) with both. Both are in the grid of the final top.

Verification
------------

A Python reference model gives the expected grid for any input stream. The self-checking top-level testbench compares the NPU stream with it. It was written from the interface document by someone other than the RTL's author. A partition testbench drives ``in_*`` and checks ``out_*`` and the scatter rate. A sustained workload of four full sectors (2,048 points each) measures the grid-out latency and gives the activity for power.

======================================================  ========================================  ===================================================
target                                                  limit                                     where measured
======================================================  ========================================  ===================================================
full grid out after END, NPU always ready               40,000 cycles                             top bench, ``FIGURE grid_out_cycles``
scatter rate with back-to-back same-word and same-cell  2 cycles a point                          partition bench, ``FIGURE scatter_interval_cycles``
scatter rate at ``dsp_*``, back to back, each sector    N detections in 2N - 2 cycles             top bench, ``FIGURE rate_sector_0`` to ``_3``
ingress capture to partition port register              10 cycles                                 own probe simulation
idle standard-cell power                                15% of full load                          own script on the workload
SLVT share                                              28%                                       own script
static IR drop                                          1% partition, 2% top                      ``signoff``
timing                                                  SS with OCV, hold also at FF, every mode  ``signoff`` and own flat timing
======================================================  ========================================  ===================================================

Routed netlists
~~~~~~~~~~~~~~~

The four-state run (no control output unknown once the minimum reset has acted) and the ingress probe run on the RTL and also on the routed netlists. For the netlist runs the top's final netlist is simulated flat, with the partition's final netlist as the module of all four instances, the kit's cell models and our own SRAM models. Both runs use Icarus, because the four-state run needs a four-state simulator. Verilator is two-state, and even with random initial values it cannot show an unknown.

The kit has behavioural models for RVT cells only, so the LVT and SLVT cells are given the RVT text. We drop the models' timing checks and keep the kit's flop primitive, whose output reaches the pin through a nonblocking copy as in an RTL flop. The run has no delays, so without the copy the order in which the simulator updates the clock tree's buffers and the flops' outputs within one time step would decide whether a flop late on the tree takes the old or the new value.

The netlists keep no net or register names of the spine that a bench can rely on, so both benches read the pins of ``u_sector_0`` to ``u_sector_3``, which every netlist keeps. The four-state run takes ``in_ready``, ``out_valid`` and ``idle`` there. The ingress probe keeps its own copies of the capture register, clocked at the DSP pins, and of each partition's input port register, clocked by that partition's ``clk`` pin. It counts a tap as on while the partition's ``clk`` is high in the high phase of ``clk``, which is one cycle after the tap's enable register, so on a netlist each probe starts a cycle later. The copies follow the RTL's registers cycle for cycle, so the probe counts the same cycles on the RTL and on a netlist.

==========================  ==============================================  =====================================================
make target                 case                                            outcome
==========================  ==============================================  =====================================================
``fourstate-gates``         minimum reset, then one small frame             passes, with the whole grid out
``fourstate-gates-reject``  no reset                                        fails on unknown control outputs
``ingress-gates``           quiet, one detection per partition              passes in every partition
``ingress-gates-reject``    32 detections queued ahead of each probed one   fails the limit in all four partitions
==========================  ==============================================  =====================================================

``SECTOR_NETLIST`` and ``TOP_NETLIST`` default to the partition's final views and the top after its repair round. A missing netlist fails the run.

RTL freeze
----------

The RTL is frozen. The partition's last change is the scatter's constant-index loops. The top's last change deepened the north spine stations, after a bench run showed the north sectors taking back-to-back detections at 2.2 cycles each at ``dsp_*`` (see Taps and idle). The outline that joins the limits is the partition's at 53% utilization: 4,453 um2 of standard cells in the scan netlist at the floorplan and 8,778 um2 of macros give a core of 178.200 x 140.130 um and a die of 180.360 x 142.290 um, and the top's die is then 399.600 x 303.210 um. Later RTL changes need a reason from a report, a review or a failing test.

Change readiness
----------------

A gate on RCS by range band is expected after sign-off. The detection keeps its RCS and range bin up to the scatter's first stage, configuration words reach the partition unchanged, and unknown configuration addresses are ignored. The scatter already has a drop path. The change can then be made on the frozen partition without moving pins, outline or macros. After release 1.0 a second change was asked for, the rounding of feature 3 to nearest, to be made in the metal masks alone as a change to a taped-out block would be. It is deferred. Its base of spare cells (section Spare cells) is built only when the flow is given ``SPARES=1``, and the rounding is made on them (section Metal-only ECO); the default build holds no spares, so its partition is release 1.0's.

Spare cells
-----------

With ``SPARES=1``, both levels hold spare cells in their base layers, so that a later change can be made in the metal masks alone; the default build holds none. The spares are sized for a patch of about 30 gates and 2 flops anywhere in the scatter, the formatter, the RCS gate or the configuration logic of the partition, and for a patch of the same size anywhere along the spine, with each new gate within about 15 um of the cells that it connects to.

A cluster is one row of 13 abutted cells, 5.454 um long and 1.47 um2 in area:

===========  ============================  =====
role         cell                          count
===========  ============================  =====
inverter     ``INVx1_ASAP7_75t_R``         2
NAND2        ``NAND2x1_ASAP7_75t_R``       1
NOR2         ``NOR2x1_ASAP7_75t_R``        3
AOI21        ``AOI21x1_ASAP7_75t_R``       1
OAI21        ``OAI21x1_ASAP7_75t_R``       1
XOR2         ``XOR2x1_ASAP7_75t_R``        1
XNOR2        ``XNOR2x1_ASAP7_75t_R``       1
buffer       ``BUFx4f_ASAP7_75t_R``        1
flop         ``DFFHQNx1_ASAP7_75t_L``      1
tie          ``TIELOx1_ASAP7_75t_R``       1
===========  ============================  =====

Clusters stand on a regular grid over the rows, each at the free span nearest its grid point within half the pitch. A grid point on a macro therefore takes the nearest pin channel or edge row if one lies that close, and gets no cluster otherwise. The channels matter, because the scatter's stage A and B registers and the banks' input logic stand in them. The pitch was set from the rounding patch of the metal-only ECO below, bound by its own script to the spares of a placed trial partition built with an 18 um grid, and to those of a 15 um grid put into the same placement. The patch sits on the stage A and B registers, which stand in a bank pin channel and at the map street, some 30 um apart at their extremes. At an 18 um pitch (47 clusters, 1.8% of the cells) its farthest connection between a new gate and a cell it connects to was 30 um and the median 18 um. At 15 x 15.12 um (75 clusters) they were 19.7 and 15 um, which we take as meeting the aim of about 15 um. On an open stretch of rows at that pitch the nearest cluster is at most 10.6 um from any point and the fourth nearest at most 16.9 um, and neighbouring clusters are 15 um apart, so a patch that needs several clusters follows its own data flow from one to the next. The share, near 3%, is above the 1 to 2% that spares usually take, because of that aim.

The mix follows the rounding patch of the metal-only ECO below, which needs 28 gates: 12 NOR2, 4 NAND2, 4 XOR2, 3 XNOR2 and 5 inverters. An AOI21 with its two AND inputs joined serves as a NOR2, and an OAI21 with its two OR inputs joined as a NAND2, so four clusters hold 16 NOR2, 8 NAND2 and 8 exclusive-OR gates. The AOI21, OAI21 and the buffer cover other shapes too, such as a mux, a second drive or a split load.

=========  ===============  ========  ===========  ============================  =============
level      pitch (um)       clusters  spare cells  share of the level's cells    area
=========  ===============  ========  ===========  ============================  =============
partition  15 x 15.12       75        975          2.9% of 33,417                110 um2
spine      11.6 x 15.12     57        741          1.7% of 44,040                84 um2
=========  ===============  ========  ===========  ============================  =============

The spine's rows are 36.7 um wide, so its grid is three columns of clusters, one on the centre line and one 11.6 um to each side, with 19 clusters in each. The outer columns stand beside the stations and port registers along the partition edges. Both counts come from the spare script run on the floorplans of release run 03, and end-to-end run 02 placed the same 57 clusters on the wider spine of the station fix. The share is the spare cells over the routed cells of that run without taps, fill and spares. It is low enough that placement and timing are not expected to move beyond the noise of a new placement.

Every spare cell is named ``spare_<cluster>_<role>`` (such as ``spare_017_nor2_1``). Its placement is fixed, it is marked do-not-touch, and all of its inputs, the flop's ``CLK`` and ``D`` included, are on the cluster's own tie net ``spare_<cluster>_tie_net``, which the ``TIELO`` drives. Outputs are open. A spare flop is therefore clocked by nothing, and holds no chain position. A metal change that uses one moves its ``CLK`` to the leaf net of a clock buffer nearby, so that it joins the tree at a leaf like any other flop. The spare flop has no scan twin, so scan insertion and stitching leave it out, and the chains, the scan shift run and the hold-buffer census count only the functional flops. The floorplan, placement and scan checks count spares apart and fail if one is moved, unfixed or on a chain.

The clusters are placed right after the taps at both levels, before global placement, so that the placer and the tree builder work around them. The stage connects their supply pins itself before it marks them do-not-touch, because ``global_connect`` skips do-not-touch cells, and in the partition it runs ahead of the power grid stage, which sets up the connection rules for everything else.

Spares in the flow and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One script holds a level's spares to the rules below, and the floorplan, placement and scan checks all call it. ``SPARE_PLAN`` in each level's flow settings gives the planned count, which is the level's cluster count in the table above; the checks require it with ``SPARES=1`` and no spare otherwise. The detects cases that break a spare run only with ``SPARES=1``.

- The level holds exactly the planned number of clusters, each with the 13 cells of the mix and their masters, and no other cell is named ``spare_*``.
- Every spare is FIRM and do-not-touch, and each cluster stands abutted in role order on one row, in the row's orientation. Against a reference database (the floorplan in the partition, the first placement stage at the top) every spare keeps its place.
- Every input of a spare, ``CLK`` included, is on its cluster's tie net, which its ``TIELO`` alone drives and which reaches no other cell. Every output is open.
- No spare output is on a net that reaches an ``SI`` or ``SE`` pin or a ``scan_*`` port.

A spare that a metal-only ECO uses is exempt from the third rule and need not stay do-not-touch, since the metal stage clears that mark to rewire it (as it does on its cluster's tie net). It keeps its master, place and FIRM status, and a used flop's ``CLK`` must have left the tie net. The used spares are given as a file in which every spare name counts, so a plain list serves as well as a report that gives each gate with the spare it took (``SPARE_USED`` for the partition and ``TOP_SPARE_USED`` for the top in ``make placed-check-final``, and ``SPARE_USED`` for ``tests/scan/run.sh`` at either level). For example, a metal ECO that takes ``spare_020_nand2`` and ``spare_020_inv_0`` lists those two names, and the check then accepts their new nets while every other cell of cluster 020 must still be tied and open.

==============================================  ==========================================================  ==========================================================
step                                            what it does with spares                                    bad input that it must fail (detects target)
==============================================  ==========================================================  ==========================================================
floorplan check                                 counts the clusters of the floorplan, leaves spare flops    a spare moved and unfixed, cluster 012 missing
                                                out of the scan flops, applies the rules against the        (``floorplan-check-detects``)
                                                floorplan
placement checks                                apply the rules to the placed partition and to both         a spare input moved to a new net that a spare output
                                                routed levels, with the used spares if given                drives, a spare that is not do-not-touch, a used flop
                                                                                                            whose clock is still tied (``placed-check-detects``)
scan shift run                                  counts spare flops apart (they have no ``SI`` and are not   a spare flop stitched into chain 3
                                                traced), then applies the rules                             (``scan-sector-detects``)
RCS-gate ECO stage                              clocks its new flops only from frozen scan flops on a tree  a spare moved by one site and a spare input on a new net
                                                leaf, and stops (FLW-0924) if a spare changed master,       (``eco-spares-detects``)
                                                place, status, do-not-touch or any net
SLVT share                                      counts spares apart and leaves them out of the share        3 of 10 cells SLVT beside four spare RVT cells
                                                                                                            (``vt-share-detects``)
==============================================  ==========================================================  ==========================================================

Scan insertion never swaps a spare flop and stitching never chains one, even if they run after the spares are placed. The hold-buffer census and the changed-instance list of an ECO name spares apart (a count line, and the unit ``spares``), and the layout pictures draw the clusters of both levels in a colour of their own. The idle power figure keeps the spares, because their leakage is real, and their tied inputs never toggle in the gate-level run.

RCS-gate ECO
------------

Everything in this section belongs to the RCS-gate ECO and holds for the ECO partition only, which is the frozen ``pfe_sector`` with the ECO applied to its signed-off database. The frozen design has no gate, and the sections above describe it unchanged. The ECO keeps the partition's outline, pins and macro placement. Its RTL change is a patch that is applied to a copy of the tree, so the frozen RTL and scripts still rebuild the frozen database.

The ECO drops weak detections at the scatter, before they take a map lane. Each sector holds 16 RCS thresholds, one per range band, which configuration words set. The rule as seen at the ports is stated in the Kilifi-PFE interface document, section RCS gate (ECO partition only).

Gate
~~~~

The band is the top four bits of the range bin, so the 64 range bins form 16 bands of four (band b holds range bins 4b to 4b + 3). The scatter already holds it, because the cell index is the range bin followed by the low six azimuth bits, and the band is therefore ``a_cell[11:8]``. The RCS is the detection's 8-bit unsigned field, held in ``a_point[43:36]``. It is the same value that the encode halves into feature 4. Each threshold is 8 bits, unsigned.

A detection is kept when its RCS is greater than or equal to its band's threshold, and gated (dropped) when its RCS is below it. Equality keeps the detection because the change asks to drop detections below the threshold. Threshold 0 then keeps every detection, so the reset value of 0 leaves an unconfigured ECO partition behaving exactly as the frozen one. Note that a band can never be closed completely, because RCS 255 passes every threshold.

==========================  ===========  =====  ==============  =====
register                    unit         bits   address         reset
==========================  ===========  =====  ==============  =====
``rcs_thresholds[b]``       pfe_config   8      0x30 + b        0
==========================  ===========  =====  ==============  =====

The 16 thresholds take addresses 0x30 to 0x3F, with the threshold in data bits [7:0]. That block is the first free row of 16 after the weights (0x00 to 0x0F), the biases (0x10 to 0x1F) and the shift (0x20), and it is decoded like the others, as ``address[7:4] = 3`` with the band in ``address[3:0]``. The frozen decode ignores these addresses, so a configuration stream written for the ECO partition leaves a frozen partition as it was.

For example, take a detection at range bin 13 and azimuth bin 4 with RCS 5 (sector word ``0x0D04000000000050``). Range bin 13 lies in band 3. After the configuration word ``0xCCC0000000000005`` (address 0x33, threshold 5) the detection is kept and takes a pillar for cell 836 as usual. After ``0xCCC0000000000006`` (threshold 6) it is gated, and cell 836 stays empty unless another detection reaches it. A detection at range bin 16 with the same RCS lies in band 4 and is not affected by either word.

Pipeline
~~~~~~~~

The compare sits in scatter stage A, between the stage A registers and ``b_valid``. In the cycle after a detection is popped from the input FIFO, ``a_cell[11:8]`` selects one threshold from ``u_config.rcs_thresholds``, which is compared with ``a_point[43:36]``, and ``b_valid`` is loaded with ``a_valid`` and the result. A gated detection is a bubble from stage B on. Only the valid bits change: ``b_cell`` and ``b_point`` still load on ``a_valid``, but nothing reads them while ``b_valid`` is low. The allocator, the pillar table and the point banks never see the detection, so it changes no map lane, pillar entry, bank word or allocator state. It still reads its map word in stage A, because that read is issued from ``a_valid`` and gating it would put the compare in front of the macro's chip enable (see the timing below). The read data is not used. The entry side of the scatter is unchanged, so a gated detection still takes its two-cycle entry slot and the scatter rate stays at one detection every second cycle.

The compare must stay in stage A. A detection is in stage A exactly one cycle after its pop, and a configuration word popped right after it is written into the table at the end of that cycle. The compare therefore sees exactly the thresholds of the words ahead of the detection in the input order. One stage later it would already see the threshold of the word behind it. A threshold word that follows an END waits in the input FIFO until the encode has sent its last cell, like every word after END, so it applies from the next frame on. Points already stored are never compared again, and a raised threshold leaves them in place until they age out.

The scatter's memory accesses sit in fixed stages:

==============  ==========  ===========
memory          read        write
==============  ==========  ===========
cell map        stage A     stage D
pillar table    stage C     stage F
point banks                 stage F
==============  ==========  ===========

The merge paths look at ``d_valid`` and ``f_valid``, which a gated detection never sets. When a gated detection sits between two kept hits on one map word, the kept hits reach stage A four cycles apart. The later one then reads the map word after the earlier one's stage D write, and its pillar entry after the stage F write, exactly as for hits that arrive far apart.

A reset clears the thresholds with the rest of ``pfe_config``. After a reset in mid-traffic every detection passes the gate until thresholds are written again, and is scattered once a START has opened a frame (a detection with no frame open is dropped, as in the frozen partition).

Timing and area
~~~~~~~~~~~~~~~

The gate's timing is an estimate. We took the frozen paths around stage A from the signed-off database of partition run 04 at SS in function mode, with its extracted parasitics, OCV derates and propagated clock, and added the gate's logic to them. Gate delays on the same database run from 25 to 110 ps a level at SS, about 45 ps on average.

==================================================  ===========================  ================================
path at SS                                          frozen (partition run 04)    with the gate (estimate)
==================================================  ===========================  ================================
input FIFO read pointer to ``a_valid``              +181 ps                      unchanged
``a_cell`` and ``a_point`` to the map chip enable   +371 ps                      unchanged
into ``b_valid`` (worst from the reset register)    +530 ps                      about +250 ps
==================================================  ===========================  ================================

The new path into ``b_valid`` starts at the stage A registers, whose clock arrives at 262 ps and whose clock-to-output is 78 ps. The band decode and the 16-way threshold select take about four levels (200 ps, including the fan-out of the decoded selects to eight bits), the 8-bit compare about five levels (200 ps), and the AND with ``a_valid`` and the reset one level (50 ps). With about 60 ps of wire and buffers the data arrives near 850 ps, against a required time of 1,116 ps (capture clock at 1,157 ps, less 30 ps of uncertainty and 24 ps of setup, plus 13 ps of reconvergence pessimism). That leaves about 250 ps in a 940 ps cycle for some ten added levels.

The other two places for the compare were rejected on these figures. At the FIFO output the detection's fields arrive at about 684 ps and the required time at ``a_valid`` is 1,111 ps, so the same 450 to 500 ps of gate logic would miss by 20 to 70 ps. Gating the map chip enable in stage A would add it to a path with 371 ps of slack and miss by about 100 ps.

The gate adds 128 flops for the table, about 350 gates for its write enables, the decode, the select and the compare, and one input at ``b_valid``, about 90 um2 in all. Utilization goes from 54.3% to about 54.7%. The new flops are scan flops and join the 16 chains, eight to a chain, so the chains grow from 310 or 311 to 318 or 319 flops and no scan pin changes. In run 04 the stage A registers were placed at x 23 to 115 um and y 25 to 55 um, and ``u_config`` at x 8 to 72 um and y 40 to 91 um, so the table is placed between them, in the west half of the partition rather than in the map street.

Synthesis of the patched RTL alone, with the frozen flow's settings, gives 33,645 cells against the frozen 32,592 and 128 more flops. Most of the difference is not the gate, because a new synthesis maps the whole partition again. The ECO copies only the changed cones into the frozen database, so its own count is smaller. On that netlist (ideal clock, no wires, SS) the path into ``b_valid`` has 15 levels and arrives at 598 ps, with the compare an 8-level chain. With the stage A clock and about 60 ps of wire that comes to about 920 ps against 1,116 ps, some +190 ps.

The reference model and the RTL carry the gate as patches in ``eco/``, with their own tests. Every figure for the gate in this section is an estimate until the ECO database is signed off.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO is a scripted stage on the frozen partition's final routed database. The changed registers' fan-in cones (the 128 thresholds and ``u_scatter.b_valid``) are copied in, the dead gates swept, the new cells placed near the scatter with every other cell locked, and the changed nets routed. Timing is then repaired on the extracted parasitics, and fill, GDS and the hand-off views follow as for the frozen partition. The 128 new flops are new clock sinks. They are clocked from the existing leaf buffers near ``u_config``, and the port registers' clock must not move, since the top's tree is balanced to it. The ECO partition gets its own abstract and timing models, one corner a session, and its own sign-off configuration with the same limits and a frozen table that holds pins, pin order and outline against the frozen database. The top is then timed again with the ECO partition's views, flat timing is run across both levels, and the instances that changed are listed by unit from the two databases.

Metal-only ECO
--------------

Everything in this section belongs to the metal-only ECO and holds for the metal-ECO partition only. That partition is the RCS-gate partition with one more change, made on its signed-off database in the metal masks alone, on the spare cells of its base. The frozen and the RCS-gate partitions keep the rounding of `Encode` in the Kilifi-PFE interface document, and the change at the ports is stated there in section Doppler rounding (metal-ECO partition only).

Rounding
~~~~~~~~

Feature 3 was ``sat8(floor(D' / 2^4))``, so it was biased by half a unit toward negative velocity. It becomes ``sat8(floor((D' + 8) / 2^4))``. Both come from the 12-bit ``D'`` that the point carries in ``a_point[35:24]``. The encode takes bits [35:28] of the stored point as feature 3, so the old feature is just those bits. The rounded one is those bits plus bit 27, held at 127 when they are already 127:

``r = (a == 127 and c == 1) ? 127 : a + c``, with ``a = D'[11:4]`` (signed) and ``c = D'[3]``

The rounding is made once, when the point moves from stage A to stage B of the scatter. ``b_point[35:28]`` loads ``r`` in place of ``a_point[35:28]``, and every other bit of ``b_point`` loads as before. The stored point then carries the rounded feature in bits [35:28] and the raw low bits in [27:24], which nothing reads. The point banks, the encode sequencer and the formatter are unchanged. Points of every age are rounded alike, since each was rounded when it was stored.

Stage B was chosen from the routed RCS-gate database. ``D'[3]`` survives after synthesis in stages A to F and in the point banks, because the banks store all 12 bits, but the encode keeps only bits [11:4] after the bank read. A change after the read would need bit 3 carried through the encode sequencer and the formatter, in flops that no longer exist. In stage B the inputs are the nine ``a_point`` flops and the outputs replace one input pin each of eight existing cells, the NAND2 gates that select ``a_point`` into the ``b_point`` enable mux. No gate is replaced and none is left with an open output.

The patch works on the flops' ``QN`` nets (``an = ~a``, ``cn = ~c``) and drives the complement of each result bit into the NAND2 pin where ``~a`` was. A ripple carry ``k`` runs from ``c`` through the bits of ``a``, in NOR2 and NAND2 stages that alternate polarity:

=================================  =============================================  =====================
signal                             function                                       gates
=================================  =============================================  =====================
carry ``k1`` to ``k7``             ``k[i+1] = k[i] and a[i]``, ``k0 = c``         4 NOR2, 3 NAND2, 3 INV
sum ``x0`` to ``x6``               ``x[i] = a[i] xor k[i]``                       4 XOR2, 3 XNOR2
saturation ``s``                   ``s = k7 and not a[7]``                        1 NAND2, 1 INV
result bits 0 to 6 (complement)    ``~r[i] = not (x[i] or s)``                    7 NOR2
result bit 7 (complement)          ``~r[7] = (not a[7]) or k7``                   1 NOR2, 1 INV
=================================  =============================================  =====================

That is 28 gates and no flop. Bit 7 is formed as ``~r[7] = INV(NOR2(an7, k7))``, and each result bit 0 to 6 as ``~r[i] = NOR2(x[i], INV(NAND2(k7, an7)))``. Bits 0 to 6 are ten levels from ``a_point[27]``, through the carry and ``s``, and bit 7 is nine.

Timing
~~~~~~

In the RCS-gate database of release run 03 at SS in function mode, the data leg from ``a_point`` through the NAND2 into ``b_point`` arrives at 435 ps against a required time of 1,141 ps (+706 ps), and the enable leg from ``a_valid`` has +329 ps. The patch sits on the data leg alone. At the 45 ps a level that gates take on that database, with about 10 ps of wire a hop for gates within 15 um of each other, the ten levels add about 550 ps, which leaves about +150 ps (an estimate until the metal-ECO database is signed off). The estimate is optimistic in two places. The spare gates are x1 cells, which take 55 to 75 ps a level at SS rather than 45, and ``s`` drives seven NOR2 gates in up to four clusters. Taken from the Liberty tables, the ten levels come to about 590 ps, which still leaves some +50 to +70 ps. Should the routed patch miss, it is fixed in metal too, with a spare ``BUFx4f`` on the load of ``s`` or a split of that load over two spare inverters.

Register form
~~~~~~~~~~~~~

The RTL patch writes the change as the netlist has it: the stage B register ``b_point`` loads ``{a_point[43:36], r, a_point[27:0]}``. Every register keeps its name and its width, so sign-off's ``equiv`` pairs the RTL's ``b_point[28]`` to ``[35]`` with the same flops of the netlist and proves the new next-state functions. The reference model rounds at the encode, which gives the same features at the ports.

Sign-off of the metal ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The change is a scripted stage on the RCS-gate partition's final routed database. It finds the patch nets from the database by their registers, binds each of the 28 gates to a free spare of its kind near the cells it connects to, moves the spares' inputs from their tie nets to the patch nets, and moves the eight NAND2 pins. Only the changed nets are routed, with every other wire held, so no cell is added, removed, moved or resized, fill and tie cells included. Its sign-off configuration has the same limits as the frozen partition, with goals of no added, removed, moved or resized cell, and a frozen table that keeps the base layers, pins, pin order and outline against the RCS-gate database and holds the masks that the change does not need. The top is then timed again with the metal-ECO partition's views, and keeps its own base layers.

