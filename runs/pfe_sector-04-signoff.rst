Partition run 04: rebuilt netlist, ECO round and SIGNOFF PASS
============================================================

Run 03 left five sign-off items open. We traced each to its cause and rebuilt the partition from
synthesis (``make final-sector``, 8 threads, 28 minutes to GDS), then ran sign-off on the routed
database, repaired the last misses in an ECO round (``make eco-sector``) and ran sign-off again.

Causes and fixes
----------------

- ``rtl``: the comparison with the RTL could not pair registers. Yosys recoded the scatter's slot
  register ``f_slot`` as a one-hot state machine under the same name. It also kept each FIFO array
  as a memory, which copied the read pointers into the read ports (12 unnamed flops such as
  ``_59804_``) and renumbered the storage bits once the constant bit 7 of every feature was
  dropped. Synthesis now runs with ``-nofsm`` and maps the FIFO arrays to flops while each FIFO is
  still a module of its own (``flow/lib/keep_wrappers.tcl``). The RTL is unchanged.
- IR drop (1.36%): the M5 and M6 straps went from a 5.4 um to a 2.7 um pitch.
- ``scan_out`` ports without a buffer: the stitching script now puts a ``BUFx2`` between the last
  flop of each chain and its port.
- Hold at FF (-11.8 ps): the repair after global route now includes hold with a 10 ps margin (525
  buffers).

Flow figures
------------

==================================  ==========================
scan flops / chains                 4,964 in 16 chains of 310 to 311
clock tree                          298 buffers
hold buffers after the tree         1,130 function, 231 shift
hold buffers at global route        525
global route                        0 overflow, setup -19.7 ps, hold +9.9 ps (flow estimate)
detailed route                      0 violations, 181,120 um
==================================  ==========================

Sign-off before and after the ECO round
---------------------------------------

The database from the flow (``-D variant=base``) missed setup at SS by 25.0 ps on 72 endpoints,
all behind ``u_encode_sequencer.u_word_queue.read_pointer``, whose copy in the memory read port
had carried part of the fan-out before. Two nets also had 332 and 325 ps of slew at SS against
320 ps.

.. code-block:: text

   slack | setup/func/SS | -0.024966 ns (at least 0), u_encode_sequencer.u_word_queue.read_pointer$_SDFFE_PN0P_/QN
           to u_encode_sequencer.map_write_word[28]$_SDFFCE_PP0P_/D; 72 of 10566 endpoints miss
   electrical | slew/func/SS | 2 pins over; worst wire5989/A 0.3315 ns (at most 0.32)

The ECO round reads the flow's extracted parasitics, repairs slew, setup (15 ps margin) and hold
(5 ps margin), legalizes only the new and resized cells and reroutes their nets:

.. code-block:: text

   [INFO RSZ-0038] Inserted 4 buffers in 7 nets.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0783] 14 cells added or resized.
   [INFO FLW-0784] 33 nets to reroute.
   [INFO DRT-0199]   Number of violations = 0.

==============================  ================  ================
figure                          before ECO        after ECO
==============================  ================  ================
verdict                         FAIL              SIGNOFF PASS
worst setup, SS                 -25.0 ps          +24.3 ps
worst hold, FF                  +3.3 ps           +5.3 ps
slew misses at SS               2                 0
static IR drop                  0.39%             0.39%
==============================  ================  ================

The final run (``signoff run signoff/pfe_sector.toml -j 6 --record``) passed 28 checks. Its other
figures: clock skew 30.9 ps, port skew 12.6 ps, clock slew 22.8 ps at TT, power on the encode
workload at TT 86.2 mW (69.9 mW in the SRAMs, an estimate from their typical-only views), cell
area 4,670 um2, utilization 54.3%, 28,581 stock DRC markers and no other, mutants 90% and 95%,
coverage 100% of lines and branches. The clock's mean arrival at the registers is 241, 181 and
147 ps at SS, TT and FF.

Not checked here: the DRC deck ran on 57 of the die's 285 windows, as sign-off draws them.
