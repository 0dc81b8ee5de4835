kilifi_pfe run 04: first complete route and first flat timing
===========================================================

The top was built from synthesis to GDS against the hand-off views of the partition as it stood
before its run 04 (``SECTOR_STAGE=final``, 8 threads, 43 minutes). The global-route hook now
repairs setup and hold on global-route parasitics, with a hold margin of 5 ps (200 buffers).

========================  ===================================
global route              0 overflow, setup +12.6 ps, hold +4.7 ps (flow estimate)
detailed route            9,970, 995, 452, 10, 7, 7 and 0 violations over its passes
========================  ===================================

Detailed routing converged, so run 03's 448 violations were a run stopped too early, not a
routing fault.

Flat timing
-----------

``make flat-timing`` on this top with the partition's routed netlist and SPEF in all four
instances (116 s a corner) gave the first figures across the boundary. Every boundary path had
room at both corners:

==========  ========  =========  ========  =========
instance    setup in  setup out  hold in   hold out
==========  ========  =========  ========  =========
u_sector_0  390.4     330.2      41.0      55.8
u_sector_1  170.2     397.8      62.4      37.1
u_sector_2  207.1     380.6      48.2      46.4
u_sector_3  367.8     321.6      59.5      50.2
==========  ========  =========  ========  =========

(ps, setup at SS, hold at FF). The misses were inside the top. Setup missed by 19.4 ps from
``npu_ready`` into the 128-bit enable of the merge's skid register, and hold by 3.1 ps on station
to egress FIFO paths:

.. code-block:: text

   Startpoint: npu_ready (input port clocked by clk)
   Endpoint: u_merge.skid_data[122]$_DFFE_PP_
                                -19.4   slack (VIOLATED)
   Startpoint: u_station_1.partition_data[38]$_DFFE_PP_
   Endpoint: u_egress_1.u_fifo.storage[2][23]$_DFFE_PP_
                                 -3.1   slack (VIOLATED)

The extracted setup came out 32 ps below the global-route estimate, so the hook now repairs
setup with a 25 ps margin and hold with 10 ps. This database was not signed off, since the
partition was rebuilt right after.
