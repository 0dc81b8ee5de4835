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

=========  ===============  ==========================================================  ======  ==============
level      module           instances                                                   macros  cell estimate
=========  ===============  ==========================================================  ======  ==============
top        ``kilifi_pfe``   1                                                           0       16,000
partition  ``pfe_sector``   ``u_sector_0`` (SE), ``u_sector_1`` (NE),                   11      24,000 each
                            ``u_sector_2`` (NW), ``u_sector_3`` (SW)
=========  ===============  ==========================================================  ======  ==============

Sector n holds the azimuth bins whose top two bits equal n. The east pair is placed R0 and the west pair MY, so the four instances share one layout.

Top units
---------

========================  ===============================================================================
unit                      job
========================  ===============================================================================
``pfe_ingress_port``      capture register and skid buffer at the ``dsp_*`` pins
``pfe_packet_parser``     kind decode, two-beat START, open-frame state, tap wake-up
``pfe_doppler_correction``  cosine table by azimuth bin and a pipelined multiply
``pfe_sector_router``     one sector for a detection, all four for START, END and configuration
``pfe_spine_station``     FIFO stages toward the north partitions and at each partition edge
``pfe_partition_tap``     tap controller and clock gate next to each partition's ``clk`` pin
``pfe_egress_station``    one receiving FIFO per partition
``pfe_egress_merge``      round-robin arbiter with the frame barrier, output register at the north pins
``pfe_reset_pipe``        reset registers, fanned out to the partitions
========================  ===============================================================================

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

C sets how many of the 16 channels are computed each cycle, so a point takes 16/C cycles. A full partition of 2,048 points takes 2,048 x 16/C cycles of compute, which is 16,384 at C = 2.

C cannot be 1. Take the worst frame for the grid-out bound, in which all 256 full pillars of every sector sit at the end of the cell order. The 15,360 zero beats of the other cells leave through the one NPU port first, and only then can the compute of the full cells be sent. That is about 15,360 + 2,048 x 16 = 48,100 cycles at C = 1, over the 40,000-cycle limit, and about 31,700 at C = 2. C is therefore 2, 3 or 4, and it is set at the first synthesis to bring the partition nearest 24,000 cells.

The first synthesis gave these counts, so C is 2:

===  ===========  ============
C    cells        cell area
===  ===========  ============
2    32,422       4,100 um2
3    35,854       4,520 um2
4    39,715       4,990 um2
===  ===========  ============

All three are above the 24,000-cell estimate. The storage of the port FIFOs, the staging registers and the configuration take most of the difference.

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

The top places ``u_sector_1`` (NE) and ``u_sector_0`` (SE) east of the spine, and ``u_sector_2`` (NW) and ``u_sector_3`` (SW) west of it, mirrored. Each partition's port edge abuts the spine. The spine is about 30 um wide, with the ingress logic at its south end, the taps and stations at mid-height of each partition edge, and the egress merge at its north end. The only other space is plain routing channels of at most 10 um, between the north and south pairs and along the south edge for the scan pins. The die is then about 2 x 160 + 30 = 350 um wide and 2 x 140 + 10 = 290 um tall in the plan. With the partition outline above and a spine of 35 um, it is 397.872 x 303.210 um. The spine width follows from area, since 5,792 um2 of top cells over 301 um of spine at 55% need 35 um, while the 418 signals that cross mid-spine need only 13 um of tracks. DSP pins are on the south edge and NPU pins on the north edge. The top routes signals on M1 to M7, has its grid on M8 and M9, and joins each partition's M6 pins from M7.

Power
-----

The idle target is met by stopping each partition clock at its tap whenever ``idle`` is high and nothing is pending for it, by enable-gated clocks on the spine stations, and by holding every SRAM's chip enable low when it is not accessed. Idle standard-cell power between frames must stay at or below 15% of sustained full load. Our own script measures both from one workload run, which has a full-load window and an idle window.

For IR analysis each 256x64 or 256x32 macro draws 3 mW and each 256x128 5 mW, 37 mW a partition. The static drop is at most 3% per rail in total, shared out as 1% inside a partition, fed at its M6 pins, and 2% at the top, fed at M9 points that stand for the SoC's bumps. SLVT cells are at most 28% of the cells at each level and flat.

The SoC's bumps are taken as an array at a 43.2 um pitch (two M9 strap pitches), centred on the die, with VDD and VSS alternating along rows and columns. That gives 9 x 7 bumps on the 398 x 303 um die, and each rail's nearest bumps are 61 um apart on the diagonal. Each bump is a 16 um pad on an M9 strap of its own net, and three points on that strap under the pad (at its centre and 6 um either side) are the IR sources. With four partitions at about 86 mW each, the die draws about 0.5 A, or some 15 mA a bump.

Verification
------------

A Python reference model gives the expected grid for any input stream. The self-checking top-level testbench compares the NPU stream with it. It was written from the interface document by someone other than the RTL's author. A partition testbench drives ``in_*`` and checks ``out_*`` and the scatter rate. A sustained workload of four full sectors (2,048 points each) measures the grid-out latency and gives the activity for power.

======================================================  ==================  ==============================================
target                                                  limit               where measured
======================================================  ==================  ==============================================
full grid out after END, NPU always ready               40,000 cycles       top bench, ``FIGURE grid_out_cycles``
scatter rate with back-to-back same-word and same-cell  2 cycles a point    partition bench, ``FIGURE scatter_interval_cycles``
ingress capture to partition port register              10 cycles           own probe simulation
idle standard-cell power                                15% of full load    own script on the workload
SLVT share                                              28%                 own script
static IR drop                                          1% partition, 2% top  ``signoff``
timing                                                  SS with OCV, hold also at FF, every mode  ``signoff`` and own flat timing
======================================================  ==================  ==============================================

RTL freeze
----------

The RTL is frozen. Its last change is the scatter's constant-index loops, and the sign-off runs of both levels were made from it. The outline that joins the limits is the partition's at 53% utilization: 4,453 um2 of standard cells in the scan netlist at the floorplan and 8,778 um2 of macros give a core of 178.200 x 140.130 um and a die of 180.360 x 142.290 um, and the top's die is then 397.872 x 303.210 um. Later RTL changes need a reason from a report, a review or a failing test.

Change readiness
----------------

A gate on RCS by range band is expected after sign-off. The detection keeps its RCS and range bin up to the scatter's first stage, configuration words reach the partition unchanged, and unknown configuration addresses are ignored. The scatter already has a drop path. The change can then be made on the frozen partition without moving pins, outline or macros.
