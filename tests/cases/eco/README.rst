RCS-gate ECO cases
==================

These cases check the RCS gate of the ECO partition at its ports, as the Kilifi-PFE interface document states it in section RCS gate (ECO partition only). The ten cases in ``pfe_sector/`` run on the partition testbench in the patched copy of the tree, beside the nine frozen partition cases. The case in ``kilifi_pfe/`` runs on the top testbench of that copy and sets the thresholds with configuration packets at ``dsp_*``. Every case is compared beat by beat with the reference model after its ECO patch.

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

Top case
--------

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

The top bench of the patched copy takes ``+cases=eco +test=rcs_gate`` to read the case from ``kilifi_pfe/`` here. Without ``+cases`` it reads the frozen cases of ``tests/cases/kilifi_pfe`` exactly as before. ``tests/rcs_gate/run.sh`` compiles the top of the patched copy in Icarus and runs the case in about 35,000 cycles (90 s). With ``ECO=1``, ``tests/run_all.sh`` runs it on the ECO top and again on the frozen RTL (``DESIGN=designs/kilifi_pfe.json``), where it must fail on grid features, because the frozen partition ignores threshold words.
