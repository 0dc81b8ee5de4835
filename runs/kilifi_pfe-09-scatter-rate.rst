Top run 09: scatter rate of the north sectors at the DSP port
=============================================================

Back-to-back detections of sector 1 (NE) or 2 (NW), offered at ``dsp_*`` with ``npu_ready`` high, were taken at 2.21 to 2.25 cycles each, while sectors 0 and 3 kept 2.00. The interface asks for one detection every second cycle for every sector. The loss sat in the spine station in front of each north partition.

Cause
-----

A spine station raises its ready when it holds at most ``DEPTH - ROUND_TRIP`` words, and its next word arrives a round trip later. Both kinds of station had one word of margin over their round trip (8 words for 7 cycles at the south stations, 10 for 9 at the north ones, which pass the relay twice). The partition does not drain its station evenly. Its input rule asks for five free entries of eight, so in a stream it takes seven words in seven cycles and then none for seven. A trace of ``u_station_1`` showed the station empty for several cycles of every burst while its copy of ``in_ready`` was high, because the refill was still between the parser and the relay. The partition's input FIFO then ran dry and the scatter idled. The south refill is two cycles shorter, so the same margin of one just covered it.

Fix
---

The margin became a parameter of its own for each kind of station, and the north margin was raised from 1 to 4 (13 words). The margins were found with a new own check, ``tests/station_margin/run.sh``, which streams 600 detections into each sector and counts the words left in the partition's input FIFO whenever its scatter takes one. It fails below two words, so that every partition keeps one word behind the one it takes.

==========================  ==============================================  ==========================
margins (south, north)      fewest words at a take, sectors 0 / 1           cycles starved, sector 1
==========================  ==============================================  ==========================
1, 1 (before)               2 / 1 (FIFO dry)                                49
1, 2                        2 / 1 (FIFO dry)                                24
1, 3                        2 / 1                                           0
0, 5                        1 / 2                                           0
1, 4 (now)                  2 / 2                                           0
1, 6                        2 / 2                                           0
==========================  ==============================================  ==========================

The top bench gained a run, ``rate``, that times 512 back-to-back detections of each sector in turn at ``dsp_*``, among them runs on one cell and on the lanes of one map word, and fails when they take more than 2N - 2 cycles from the first transfer to the last. It was written from the interface, and it fails on the RTL before the fix:

::

    BENCH FAIL: cycle 2755: sector 1 took 1126 cycles for 512 back-to-back detections at dsp_*, limit 1022

=========  ================  ===========
sector     before the fix    after
=========  ================  ===========
0 (SE)     1,013             1,013
1 (NE)     1,126, fails      1,009
2 (NW)     1,126, fails      1,009
3 (SW)     1,013             1,013
=========  ================  ===========

The same spans come from the RCS-gate and metal copies of the top bench. The other bench runs are unchanged (grid out 18,060 cycles on the workload, against 18,061), and the ingress probe still counts 8, 9, 9 and 8 cycles. A sector 0 station given the north settings in a scratch copy made the rate run fail at 1,126 cycles, and the margin check fails at north margins of 1 to 3, as the table shows.

The deeper north stations add 384 flops and 1,218 cells at the units' synthesis (``make units-top``: spine stations 14,704 cells, from 13,486), and 2,378 cells to the flat synthesis (41,685, from 39,307). The spine widens from 35.0 to 36.7 um, and the die from 397.872 to 399.600 um. The egress stations were read for the same fault. Their receiver, the merge, takes at most one beat a cycle from a station in a fixed round robin, and a station drained at one beat a cycle keeps its count at one with its ready high, so its margin of one covers the refill. That reading was not backed by a run of its own beyond the unchanged grid-out figures.

The top was laid out again from this RTL in end-to-end run 02 (``runs/signoff-e2e-02.rst``).
