RCS-gate ECO cases
==================

These cases check the RCS gate of the ECO partition at its ports, as the Kilifi-PFE interface document states it in section RCS gate (ECO partition only). The ten cases in ``pfe_sector/`` run on the partition testbench in the patched copy of the tree, beside the nine frozen partition cases. The two cases in ``kilifi_pfe/`` run on the top testbench of that copy, beside the ten frozen top cases, and set the thresholds with configuration packets at ``dsp_*``. Every case is compared beat by beat with the reference model after its ECO patch.

The files in ``pfe_sector/`` and ``kilifi_pfe/`` are generated and must not be edited. They are written by ``tests/cases/gen_cases.py`` with ``eco/gen_cases.patch`` applied, which needs the model of ``eco/model.patch``. To make them again, we build a patched copy and copy the new files back::

    bash eco/apply.sh COPY
    (cd COPY && python3 tests/cases/gen_cases.py)
    cp COPY/tests/cases/eco/pfe_sector/* tests/cases/eco/pfe_sector/
    cp COPY/tests/cases/eco/kilifi_pfe/* tests/cases/eco/kilifi_pfe/

The patched generator writes the frozen cases of ``tests/cases/pfe_sector`` and ``tests/cases/kilifi_pfe`` byte for byte as they are committed.

Partition cases
---------------

Every case starts from its own power-up reset. Unless it says otherwise, a case sets its weights so that channel 15 reads 127 for every point and channel 14 half the largest RCS of the cell, so a kept detection always shows in its cell and a gated one leaves the cell empty.

====================  ==========================================================================================
case                  what it checks
====================  ==========================================================================================
``band_edges``        range bins 4b - 1, 4b, 4b + 3 and 4b + 4 around every band, with low and high thresholds in alternate bands, each bin at its own band's threshold and its neighbours', and one below each
``threshold_equal``   RCS equal to the threshold, one below, one above and with each threshold bit flipped, for thresholds that set every bit (0x01 to 0x80, 0x55, 0xAA, 0x7F, 0xFE and others), over two frames
``threshold_limits``  every band at 255, then at 0, then alternating, with RCS 0, 1, 127, 128, 254 and 255 in every band
``threshold_decode``  data bits 47 to 8 of a threshold word are ignored, words to 0x21 to 0x2F, 0x40, 0x70, 0xB0 and 0xF0 rows leave the thresholds as they are, and threshold words leave the weights, biases and shift
``all_gated``         a frame of 1,326 detections on 300 cells, all gated and in runs on one cell and one map word, gives an empty grid and an idle partition. The next frame places 256 cells, half of them from the gated frame, in all 256 pillars
``gated_merge``       gated and kept hits back to back on the lanes of one map word and then on one cell, in fixed orders (such as kept, gated, kept) and in random runs of 2 to 12, on top of older points; the scatter must still take a detection every 2 cycles
``gated_full``        gated hits to a full pillar replace no point, and gated hits to new cells while no pillar is free take none, mixed back to back with kept hits that replace or are dropped
``threshold_order``   threshold words and detections back to back in three bands, where each detection's RCS lies between the threshold it must see and that of the word before or after it. A threshold word right after END acts from the next frame, and the new weights and biases behind it leave that frame's grid alone. Words between frames and right after START act on the next detection, and stored points stay when the threshold rises
``reset_thresholds``  thresholds are 0 after the power-up reset, after a reset in mid-scatter, after one during the encode and after one that catches threshold words in the input FIFO. A threshold word is taken as the first word after a reset
``workload_rcs``      the sustained workload, 2,560 detections on 256 cells at the full rate with thresholds that fall with range from 96 in band 0 to 16 in bands 14 and 15, so that 530 are gated. It gives the ECO partition's activity for power
====================  ==========================================================================================

``gated_merge`` and ``workload_rcs`` print ``FIGURE scatter_interval_cycles`` and fail above 2 cycles. ``workload_rcs`` also prints ``FIGURE encode_cycles``.

Partition runs
--------------

The bench takes ``+cases=eco`` to read its cases from here, and a list such as ``+test=band_edges,threshold_equal`` to run several cases one after another in one simulation. A run passes only when every case in it passes, and each case prints its own result line. The sign-off allows a bench twelve runs, and nine are the frozen cases, so the ECO bench configuration puts these ten cases in three runs:

===  ======================================================================================
run  cases
===  ======================================================================================
1    ``band_edges``, ``threshold_equal``, ``threshold_limits``, ``threshold_decode``, ``all_gated``
2    ``reset_thresholds``, ``gated_merge``, ``gated_full``, ``threshold_order``
3    ``workload_rcs``, which is also the power workload
===  ======================================================================================

Run 2 adds ``+verilator+rand+reset+2``, so the thresholds hold random values until the power-up reset of ``reset_thresholds``.

All ten cases fail on the frozen RTL, which has no gate. We checked this by running each of them on the frozen partition with the patched testbench.

Top cases
---------

``rcs_gate`` has two frames of 1,059 and 589 detections, with the weights of the partition cases, so that a kept detection always shows in its cell. Configuration words reach all four sectors unchanged, so every sector holds the same thresholds. The sectors differ in their detections instead: each has its own cells, its own amount of background and its own order of the run patterns.

=============  ==========================================================================================
part           what it sends
=============  ==========================================================================================
frame 1        thresholds 155, 47, 103, 137 and 49 in bands 2, 5, 8, 11 and 14, the other bands at 0. In each sector, detections with an RCS one above, equal to and one below each threshold, each in a cell of its own, and one below the threshold in the range bins on either side of the band. Kept (K) and gated (G) hits back to back on the lanes of one map word and on one cell, in the patterns KGKGGKGK, GKGGKKGK, GGGK, KGGK and GGG. Background detections with random RCS on 60, 80, 100 and 120 cells of sectors 0 to 3. At the end, threshold words 91 and then 90 for band 9 between detections of that band in all four sectors, each with an RCS between the thresholds before and after the word
between        five threshold words right after END, so they wait for the encode: band 2 raised to 195, band 5 opened to 0, band 8 lowered by one to 102, band 14 halved to 24 and band 0 set to 30
frame 2        the edge detections again at the new thresholds. Six hits per sector in each changed band to cells of frame 1, with an RCS between the old and the new threshold, so that each goes the other way from frame 1 while the stored points stay. Runs in bands 11 and 14, and background on 20 to 50 new cells
=============  ==========================================================================================

Detections gated, by sector:

=====  =========  =========  =========  =========
frame  sector 0   sector 1   sector 2   sector 3
=====  =========  =========  =========  =========
1      49 of 204  61 of 251  60 of 287  66 of 317
2      34 of 128  38 of 139  29 of 147  35 of 175
=====  =========  =========  =========  =========

No detection is dropped for want of a pillar, so every difference from the frozen grid comes from the gate. Without the threshold words the model gives 36 to 45 different cells per sector in the first grid and 63 to 78 in the second.

``rcs_gate_order`` checks when a threshold word takes effect at the top. It changes four bands at the frame edges and follows each word with probes, which are detections in new cells of the band whose RCS lies from the lower of the old and new threshold up to one below the higher, both ends included. Each probe is therefore kept by one of the two thresholds and gated by the other, so a word that acts one detection early or late, or one frame early, flips it. Every probe group has three detections in each sector. The band numbers and thresholds below are those of the committed files.

=================  ==========================================================================================
part               what it sends
=================  ==========================================================================================
frame 1            thresholds 92, 89, 78 and 74 in bands 9, 7, 2 and 4. START, then band 9 lowered to 8 as the first beat after the pose beat, and its probes right behind it (all kept). Background detections with random RCS on 40 cells a sector. The last detections before END are probes of band 7 between 89 and the 142 sent after END (all kept), and of band 2 between 78 and the 54 sent after END (all gated)
after END          band 7 raised to 142 and band 2 lowered to 54, then new weights and biases for channels 0 to 13, all waiting for the encode of frame 1, which must still use the old weights
frame 2            sent while frame 1 encodes. Probes of bands 7 (all gated) and 2 (all kept), background on 20 cells a sector, and as the last detections probes of band 4 between 74 and the 137 sent after the next START (all kept)
frame 3            a START while frame 2 is open, which ends that frame, then band 4 raised to 137 right after its pose beat and its probes (all gated), and background on 10 cells a sector. END, then every grid is waited for
frame 4            band 7 lowered to 5 between frames, START, band 9 raised to 146 right after it, then the probes of both bands (band 7 kept, band 9 gated). Then one detection of band 4 per sector, each followed at once by a threshold word for band 4 (173, 204, 11 and 165), with the RCS at an end of the range between the threshold before and after that word, so it must be judged by the one before (kept in sectors 0, 1 and 3, gated in sector 2)
reset              every band at 128 or more, START and 75 detections, then a reset of the minimum length in mid-frame
frame 5            START as the first beat after the reset, probes of bands 9, 7, 2 and 4 below the thresholds sent before the reset (all kept, since every threshold is 0 again), band 2 set to 179 and its probes (all gated). The weights are sent again before END, because the reset cleared them
=================  ==========================================================================================

Its run adds ``+verilator+rand+reset+2``, so the thresholds hold random values until the power-up reset.

==================  ====  ====  ====  ====
detections gated    s0    s1    s2    s3
==================  ====  ====  ====  ====
frame 1             5     7     8     7
frame 2             5     9     5     3
frame 3             5     4     5     4
frame 4             3     3     4     3
frame 5             3     3     3     3
==================  ====  ====  ====  ====

The frames carry 79 to 94, 47 to 55, 19 to 27, 7 and 15 detections per sector, and the generator prints the gated counts above. No detection is dropped for want of a pillar, so every difference from the frozen grid comes from the gate.

Top runs
--------

The top bench of the patched copy takes ``+cases=eco +test=NAME`` to read a case from ``kilifi_pfe/`` here. Without ``+cases`` it reads the frozen cases of ``tests/cases/kilifi_pfe`` exactly as before. The top bench runs one case a run, and the ECO top's sign-off bench (``designs/kilifi_pfe_eco.json``) has these two runs after the ten frozen ones, which fills the twelve runs that sign-off allows:

===  ==================================================================================
run  plusargs
===  ==================================================================================
11   ``+cases=eco +test=rcs_gate``
12   ``+cases=eco +test=rcs_gate_order +verilator+rand+reset+2 +verilator+seed+13``
===  ==================================================================================

Both cases fail on the frozen RTL on grid features, because the frozen partition ignores threshold words. ``tests/rcs_gate/run.sh`` compiles the top in Icarus with the patched testbench and runs one case (``TEST``, default ``rcs_gate``), and with ``ECO=1`` ``tests/run_all.sh`` runs both cases on the frozen RTL (``DESIGN=designs/kilifi_pfe.json``), where each must fail. Their passing runs on the ECO top are left to the sign-off bench.
