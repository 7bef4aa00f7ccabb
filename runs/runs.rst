Runs
====

Each row is one run of the flow (``make <stage>-<level>``) or a trial in a scratch copy, with the figures
from its summary report. WNS and TNS are setup at the slow corner with 5% derates and 0.26 ns
uncertainty; "GR" is the timing estimate after global routing. Hold is at the fast corner. DRC is the
detailed router's violation count. Area is standard-cell area. Dates are 2026-12-22, and 2026-12-23 for the rows of run C from 00:22 and every row after them up to run G's of 23:43; the rows of run G from 00:28, the trial after them and the rows of runs H, I, I2, J and K and the trials after them are of 2026-12-24, and the rows from run L on of 2026-12-25, up to run P's; the rows of runs Q, R, S and T are of 2026-12-26, and those of run U of 2026-12-27. A record in this
folder covers the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 00:31
     - ``hist_channel``
     - placement, GR estimate -8.848
     - -0.199
     - -18.854
     -
     - 6,146
     -
     - 391,395
     - 02
   * - 00:51
     - ``wadi_hist``
     - placement, GR estimate -7.705
     - -5.874
     - -1,723
     -
     - 0
     -
     - 746,624
     - 03
   * - 00:56
     - ``hist_channel``
     - placement (``GATES`` 24), GR estimate -2.932
     - +0.014
     - 0
     -
     - 2,669
     -
     - 312,997
     - 01, 02
   * - 01:20 trial
     - ``hist_channel``
     - placement on 1,320 x 1,552 um, GR estimate -2.104
     - -0.002
     - -0.006
     -
     - 428
     -
     -
     - 02
   * - 01:48
     - ``hist_channel``
     - placement, GR estimate -3.417
     - -0.014
     - -0.105
     -
     - 1,787
     -
     - 347,817
     - 02
   * - 01:59
     - ``wadi_hist``
     - placement, GR estimate -12.083
     - -1.613
     - -91.310
     -
     - 0
     -
     - 677,379
     - 03
   * - 02:24
     - ``wadi_hist``
     - placement on 5,540 x 2,216 um, GR estimate -1.315
     - -0.458
     - -6.382
     -
     - 0
     -
     - 633,982
     - 03
   * - 02:34
     - ``hist_channel``
     - detailed route, nominal RC
     - +0.871
     - 0
     - -0.159
     - 0
     - 0
     - 401,501
     - 04
   * - 02:38
     - ``hist_channel``
     - final, sign-off RC spread
     - -1.236
     - -4.912
     - +0.008
     - 0
     - 0
     - 401,501
     - 04
   * - 02:52
     - ``hist_channel``
     - final, estimates per corner
     - +0.382
     - 0
     - -0.006
     - 0
     - 0
     - 401,311
     - 04
   * - 03:08
     - ``hist_channel``
     - final, slew held at global route
     - +0.654
     - 0
     - +0.004
     - 0
     - 0
     - 403,399
     - 04
   * - 03:24
     - ``wadi_hist``
     - placement on 5,540 x 2,216 um, GR estimate -0.965
     - -0.417
     - -5.414
     -
     - 0
     -
     - 657,620
     - 03
   * - 03:27
     - ``hist_channel``
     - placement, GR estimate +0.435
     - +0.445
     - 0
     -
     - 0
     -
     - 349,769
     - 04
   * - 03:33 trial
     - ``wadi_hist``
     - clock tree on the 03:24 placement
     - -1.089
     - -80.2
     - +0.067
     -
     -
     -
     - 03
   * - 03:36
     - ``hist_channel``
     - final, sign-off RC spread
     - +0.400
     - 0
     - +0.056
     - 0
     - 0
     - 401,289
     - 04
   * - 04:01
     - ``wadi_hist``
     - placement on views of the routed partition, GR estimate -0.903
     - -0.271
     - -2.734
     -
     - 0
     -
     - 660,687
     - 03
   * - 04:03
     - ``wadi_hist``
     - clock tree
     - +0.007
     - 0
     - +0.064
     -
     -
     - 775,413
     - 03
   * - 04:06
     - ``wadi_hist``
     - global route
     - -0.237
     - -1.337
     - -0.003
     - 0
     -
     - 786,444
     - 03
   * - 04:18
     - ``wadi_hist``
     - final on views of the 03:36 partition, sign-off RC spread
     - -0.043
     - -0.043
     - -0.050
     - 0
     - 0 (2 antenna)
     - 786,488
     - 03
   * - 05:19
     - ``hist_channel``
     - final, RTL of ``a885ba9``
     - +0.596
     - 0
     - +0.056
     - 0
     - 0
     - 401,523
     - 04
   * - 05:48
     - ``hist_channel``
     - ECO and final, RTL of ``ce38c45`` (signed off, 06:04)
     - +0.749
     - 0
     - +0.058
     - 0
     - 0
     - 400,578
     - 06
   * - 06:00
     - ``wadi_hist``
     - placement, RTL of ``ce38c45``, GR estimate -1.415 (stopped)
     - -0.693
     - -10.314
     -
     - 0
     -
     - 657,753
     - 05
   * - 07:09
     - ``wadi_hist``
     - ECO and final, RTL of ``ab1eaf2`` (sign-off 07:10: figures of the sign-off)
     - -0.001
     - -0.001
     - +0.012
     - 0
     - 0
     - -
     - -
   * - 15:46
     - ``hist_channel``
     - final, flow of ``33c9f50`` on a new machine (equal to 05:48; signed off 16:04)
     - +0.749
     - 0
     - +0.058
     - 0
     - 0
     - 400,578
     - 06
   * - 16:37
     - ``hist_channel``
     - final, synthesis keeping every register (``2a28fa9``); sign-off failed ``structure``
     - +0.682
     - 0
     - +0.058
     - 0
     - 0
     - 403,455
     - 07
   * - 17:20
     - ``wadi_hist``
     - detailed route (``2a28fa9``)
     - -0.331
     - -1.813
     - -0.037
     - 0
     - 0
     - 795,313
     - 08
   * - 17:37
     - ``wadi_hist``
     - ECO in one round and final (``2a28fa9``)
     - -0.138
     - -0.213
     - +0.061
     - 0
     - 0
     - 796,814
     - 08
   * - 17:27
     - ``hist_channel``
     - final, dead flops taken out (``d62ce8e``); sign-off failed ``electrical``
     - +0.797
     - 0
     - +0.068
     - 0
     - 0
     - 401,773
     - 08
   * - 18:20
     - ``hist_channel``
     - final, ECO sizes drivers (``33d498c``, clean checkout; signed off)
     - +0.797
     - 0
     - +0.068
     - 0
     - 0
     - 401,775
     - 08
   * - 18:35
     - ``wadi_hist``
     - global route (``33d498c``)
     - -0.648
     - -11.313
     - +0.069
     - 0
     - -
     - 789,064
     - 08
   * - 18:51
     - ``wadi_hist``
     - detailed route (``33d498c``)
     - -0.012
     - -0.013
     - -0.023
     - 0
     - 0
     - 789,168
     - 08
   * - 19:18
     - ``wadi_hist``
     - ECO in three rounds and final (``33d498c``)
     - +0.029
     - 0
     - +0.060
     - 0
     - 0
     - 791,011
     - 08
   * - 20:06
     - ``wadi_hist``
     - ECO rerun on the route of 18:51, sink buffers and a closing sizing round (``3589c53``)
     - +0.050
     - 0
     - +0.060
     - 0
     - 0
     - 791,236
     - 09
   * - 22:14
     - ``wadi_hist``
     - ECO rerun on the route of 18:51 and final, instance names found (``e43497c``)
     - -0.001
     - -0.001
     - +0.061
     - 0
     - 0
     - 791,289
     - 10
   * - 23:20 trial
     - ``wadi_hist``
     - ECO on the route of 18:51, placement estimates
     - -0.060
     - -0.060
     - +0.061
     - 0
     - 0
     - 791,913
     - 10
   * - 23:37 trial
     - ``wadi_hist``
     - ECO on the route of 18:51, placement estimates, no pin swaps
     - +0.125
     - 0
     - +0.061
     - 0
     - 0
     - 791,799
     - 10
   * - 23:52 (run C)
     - ``hist_channel``
     - final (``17049bc``, clean checkout; signed off)
     - +0.797
     - 0
     - +0.068
     - 0
     - 0
     - 401,775
     - 10
   * - 00:22 (run C)
     - ``wadi_hist``
     - detailed route (``17049bc``, clean checkout)
     - -0.012
     - -0.013
     - -0.023
     - 0
     - 0
     - 789,168
     - 10
   * - 00:42 (run C)
     - ``wadi_hist``
     - ECO in two rounds and final (``17049bc``, clean checkout; signed off)
     - +0.125
     - 0
     - +0.061
     - 0
     - 0
     - 791,799
     - 10
   * - 02:31 trial
     - ``wadi_hist``
     - ECO on run C's route of 00:22, clock pins set in every round (``648292d``)
     - +0.122
     - 0
     - +0.061
     - 0
     - 0
     - 791,846
     - 10
   * - 03:43 count
     - ``hist_channel``
     - run C's final database timed with the kit update's extraction (``fcba01a``)
     - +0.787
     - 0
     - +0.061
     -
     -
     - 401,775
     - 12
   * - 03:43 count
     - ``wadi_hist``
     - run C's final database timed with the kit update's extraction, partition views of run C (``fcba01a``)
     - -0.403
     - -13.571
     - +0.062
     -
     -
     - 791,799
     - 12
   * - 04:01 outline
     - ``hist_channel``
     - flow to GDS at 1,300 x 1,530 um, placement trial 5 (``7a3d414``)
     - +0.342
     - 0
     - +0.044
     - 0
     - 0
     - 407,750
     - 15
   * - 04:29 kit ECO
     - ``hist_channel``
     - kit ECO on run C's final database, two rounds (``be0e6d0``)
     - +0.790
     - 0
     - +0.045
     -
     - 0
     - 423,189
     - 13
   * - 04:58 outline
     - ``wadi_hist``
     - flow to detailed route at 5,460 x 2,184 um on the partition of 04:01 (``be3951c``)
     - -0.589
     - -11.865
     - -0.096
     - 0
     - 0
     - 797,590
     - 15
   * - 05:50 kit ECO
     - ``wadi_hist``
     - kit ECO on run C's final database and the partition's ``7_abstract``, three rounds (``be0e6d0``)
     - -0.136
     - -0.789
     - +0.022
     -
     - 0
     - 806,397
     - 13
   * - 06:16 trial
     - ``wadi_hist``
     - a fourth round on the 05:50 database with loads buffered off the worst paths
     - -0.114
     -
     - +0.022
     -
     - 0
     -
     - 13
   * - 07:04 kit ECO
     - ``wadi_hist``
     - kit ECO on run C's final database, three rounds, loads buffered off the worst paths (``9654361``)
     - -0.140
     - -0.748
     - +0.060
     -
     - 0
     - 806,584
     - 13
   * - 05:45 (run D)
     - ``hist_channel``
     - flow to GDS, clean checkout of ``3155a7b``; signed off
     - +0.342
     - 0
     - +0.044
     - 0
     - 0
     - 407,750
     - 15
   * - 06:58 (run D)
     - ``wadi_hist``
     - ECO in four rounds from the route of 06:38, resumed on ``c552bce``; round 5 stopped (RSZ-0074)
     - -0.049
     -
     - +0.061
     - 0
     -
     -
     - 15
   * - 08:56 (run E)
     - ``hist_channel``
     - flow to GDS, clean checkout of ``88d03ce``; signed off, identical to run D
     - +0.342
     - 0
     - +0.044
     - 0
     - 0
     - 407,750
     - 16
   * - 09:50 (run E)
     - ``wadi_hist``
     - tree step, 100 um trunk buffers; stopped at 10:07 in detailed route
     - -0.954
     - -144.811
     - +0.045
     -
     -
     - 787,252
     - 16
   * - 12:32 (run E)
     - ``wadi_hist``
     - tree step after resuming on ``a4deb65`` (scan enable bound, 200 um trunk buffers)
     - -0.079
     - -0.255
     - +0.050
     -
     -
     - 758,272
     - 16
   * - 12:39 (run E)
     - ``wadi_hist``
     - global route
     - -0.826
     - -18.437
     - -0.074
     - 0
     -
     - 770,115
     - 16
   * - 13:07 (run E)
     - ``wadi_hist``
     - detailed route, extracted
     - -0.496
     - -15.433
     - +0.020
     -
     - 0
     - 770,153
     - 16
   * - 13:07 (run E)
     - ``wadi_hist``
     - ECO, two rounds and a third without change; ends on round 2
     - +0.074
     - 0
     - +0.060
     - 0
     - 0
     - 772,517
     - 16
   * - 14:06 (run E)
     - ``wadi_hist``
     - ``signoff run``: slack passed (+0.074 ns setup, +0.060 ns hold); electrical failed (5 clock fanouts)
     - +0.074
     -
     - +0.060
     -
     -
     -
     - 16
   * - 15:55 (run F)
     - ``hist_channel``
     - ECO and final, clean checkout of ``01a0e88``; md5 ``4c88e92f`` as runs D and E
     - +0.342
     - 0
     - +0.044
     -
     - 0
     - 407,750
     - 17
   * - 16:30 (run F)
     - ``hist_channel``
     - ``signoff run``: SIGNOFF PASS, 29 checks; ``--release`` failed ``mutants`` alone (24 of 30)
     - +0.342
     -
     - +0.045
     -
     -
     -
     - 17
   * - 16:20 (run F)
     - ``wadi_hist``
     - tree step, clock nets over fanout 8 split (12 buffers)
     - -0.043
     - -0.153
     - +0.050
     -
     -
     - 757,973
     - 17
   * - 16:26 (run F)
     - ``wadi_hist``
     - global route
     - -0.786
     - -18.291
     - -0.087
     - 0
     -
     - 770,685
     - 17
   * - 16:54 (run F)
     - ``wadi_hist``
     - detailed route, extracted
     - -0.499
     - -17.324
     - +0.017
     -
     - 0
     - 770,761
     - 17
   * - 17:22 (run F)
     - ``wadi_hist``
     - ECO, two rounds of equal slack; ended on round 1 with 5 electrical misses
     - +0.071
     - 0
     - +0.061
     -
     - 0
     - 772,234
     - 17
   * - 17:24 (run F)
     - ``wadi_hist``
     - ``signoff run`` (stopped at 17:40): slack passed, electrical failed (one flop output at 319 fF)
     -
     -
     -
     -
     -
     -
     - 17
   * - 21:57 (run G)
     - ``hist_channel``
     - ECO and final, clean checkout of ``e1474d4``; md5 ``4c88e92f`` as runs D to F
     - +0.342
     - 0
     - +0.044
     -
     - 0
     - 407,750
     - 18
   * - 22:16 (run G)
     - ``hist_channel``
     - ``signoff run``: SIGNOFF PASS, 29 checks
     - +0.342
     - 0
     - +0.045
     -
     - 0
     - 407,750
     - 18
   * - 22:37 (run G)
     - ``hist_channel``
     - kit ECO, round 3 of 3 kept; 0 banned instances
     - +0.298
     - 0
     - +0.044
     -
     - 0
     - 432,391
     - 18
   * - 22:57 (run G)
     - ``hist_channel``
     - ``signoff run`` of ``hist_channel_eco``: SIGNOFF PASS, 30 checks
     - +0.298
     - 0
     - +0.042
     -
     - 0
     - 432,391
     - 18
   * - 23:06 (run G)
     - ``wadi_hist``
     - ECO, three rounds, round 2 kept (equal slack); partition pins aimed at the midpoint
     - +0.067
     - 0
     - +0.061
     -
     - 0
     - 772,194
     - 18
   * - 23:43 (run G)
     - ``wadi_hist``
     - kit ECO, round 4 of 4 kept (-0.163, -0.042, -0.006, +0.058); 0 banned instances
     - +0.058
     - 0
     - +0.060
     -
     - 0
     - 786,971
     - 18
   * - 00:28 (run G)
     - ``wadi_hist``
     - ``signoff run``: SIGNOFF PASS, 30 checks, ``drc`` included
     - +0.067
     - 0
     - +0.043
     -
     - 0
     - 772,194
     - 18
   * - 02:07 (run G)
     - ``wadi_hist``
     - ``signoff run`` of ``wadi_hist_eco`` (second run, from 00:35): SIGNOFF PASS, 31 checks, ``drc`` included
     - +0.058
     - 0
     - +0.014
     -
     - 0
     - 786,971
     - 18
   * - 00:56 (trial)
     - ``wadi_hist``
     - ECO of ``e638154`` on a copy of run G's route, four threads; round 2 kept, pins no nearer their targets
     - +0.058
     -
     - +0.061
     -
     - 0
     -
     - 18
   * - run H
     - ``hist_channel``
     - ECO and final, clean checkout of ``5b15ed8``; 16 port-register clock lag buffers; md5 ``b71da82e``
     - +0.329
     - 0
     - +0.049
     -
     - 0
     - 408,935
     - 19
   * - run H
     - ``hist_channel``
     - ``signoff run``: SIGNOFF PASS, 29 checks
     - +0.329
     - 0
     - +0.049
     -
     - 0
     - 408,935
     - 19
   * - run H
     - ``hist_channel``
     - ``signoff run`` of ``hist_channel_eco``: SIGNOFF PASS, 30 checks
     - +0.278
     - 0
     - +0.043
     -
     - 0
     - 433,674
     - 19
   * - run H
     - ``wadi_hist``
     - ECO, three rounds
     - +0.059
     - 0
     - +0.061
     -
     - 0
     - 772,196
     - 19
   * - run H
     - ``wadi_hist``
     - ``signoff run``: SIGNOFF FAIL, ``slack`` alone (shift hold at fast -0.011 ns from ``scan_in[9]``)
     - +0.059
     - 0
     - -0.011
     -
     - 0
     - 772,196
     - 19
   * - run H
     - ``wadi_hist``
     - kit ECO, four rounds (-0.294, -0.121, -0.074, -0.070); its sign-off stopped
     - -0.070
     -
     -
     -
     - 0
     -
     - 19
   * - 06:27 (run I)
     - ``hist_channel``
     - ``signoff run``: SIGNOFF PASS, 29 checks; clean checkout of ``4020cc4``, md5 ``b71da82e`` as run H
     - +0.329
     - 0
     - +0.049
     -
     - 0
     - 408,935
     - 20
   * - 06:57 (run I)
     - ``hist_channel``
     - ``signoff run`` of ``hist_channel_eco``: SIGNOFF PASS, 30 checks
     - +0.278
     - 0
     - +0.043
     -
     - 0
     - 433,674
     - 20
   * - 06:59 (run I)
     - ``wadi_hist``
     - ECO, round 2 of 3 kept; scan inputs' hold repaired (32 buffers in round 1)
     - +0.063
     - 0
     - +0.059
     -
     - 0
     - 771,913
     - 20
   * - 08:16 (run I)
     - ``wadi_hist``
     - ``signoff run``: SIGNOFF PASS, 30 checks, ``drc`` and ``levels`` included
     - +0.063
     - 0
     - +0.059
     -
     - 0
     - 771,913
     - 20
   * - 07:40 (run I)
     - ``wadi_hist``
     - kit ECO, four rounds (-0.214, +0.012, +0.025, +0.052); sign-off stopped on fast hold -0.026 ns at ``fe_ts`` inputs
     - +0.052
     - 0
     - +0.058
     -
     - 0
     -
     - 20
   * - 08:41 (run I2)
     - ``wadi_hist``
     - kit ECO of ``5c341de`` on a copy of run I's build, four rounds (-0.244, -0.063 after lag buffers, -0.009, +0.010), front-end and host inputs' hold repaired 0.12 ns below the constraints
     - +0.010
     - 0
     - +0.058
     -
     - 0
     - 791,162
     - 20
   * - 12:00 (run I2)
     - ``wadi_hist_eco``
     - ``signoff run``: SIGNOFF FAIL, 28 checks passed; ``drc`` lost a deck to the out-of-memory killer, ``lvs`` and ``levels`` without a partition run on the rewritten GDS
     - +0.010
     - 0
     - +0.058
     -
     -
     - 791,162
     - 20
   * - 14:49 (run J)
     - ``hist_channel``
     - ``make signoff`` of ``0298aed`` from a clean checkout: frozen level, ECO stage round 1
     - +0.359
     - 0
     - +0.049
     - 
     - 0
     - 408,567
     - 21
   * - 15:05 (run J)
     - ``hist_channel``
     - ``signoff run``: SIGNOFF PASS, 29 checks
     - +0.359
     - 0
     - +0.063
     - 
     - 
     - 408,567
     - 21
   * - 15:19 (run J)
     - ``hist_channel``
     - kit ECO, three rounds (+0.350 from round 1), banned 6,116 to 0
     - +0.350
     - 0
     - +0.045
     - 
     - 0
     - 433,154
     - 21
   * - 15:34 (run J)
     - ``hist_channel_eco``
     - ``signoff run``: SIGNOFF PASS, 30 checks
     - +0.350
     - 0
     - +0.045
     - 
     - 
     - 433,154
     - 21
   * - 15:55 (run J)
     - ``hist_channel``, ``hist_channel_eco``
     - ``signoff run --release``: SIGNOFF FAIL, ``mutants`` alone (24 of 30), 29 and 30 checks passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 21
   * - 16:19 (run J)
     - ``wadi_hist``
     - frozen level, ECO stage keeps round 3 of 3 (+0.041, +0.093, +0.093)
     - +0.093
     - 0
     - +0.061
     - 
     - 0
     - 770,273
     - 21
   * - 16:51 (run J)
     - ``wadi_hist``
     - kit ECO, four rounds (-0.177, -0.078, +0.064, +0.064), banned 9,698 to 0
     - +0.064
     - 0
     - +0.056
     - 
     - 0
     - 787,805
     - 21
   * - 17:40 (run J)
     - ``wadi_hist``
     - ``signoff run``: SIGNOFF PASS, 30 checks, ``drc`` and ``levels`` included
     - +0.093
     - 0
     - +0.061
     - 
     - 
     - 770,273
     - 21
   * - 18:11 (run J)
     - ``wadi_hist_eco``
     - ``signoff run``: SIGNOFF PASS, 31 checks, ``drc``, ``levels`` and ``frozen`` included
     - +0.064
     - 0
     - +0.056
     - 
     - 
     - 787,805
     - 21
   * - 19:51
     - ``hist_channel``, ``hist_channel_eco``
     - ``signoff run --release`` on run J's build at ``81334ae``: SIGNOFF FAIL, ``mutants`` alone (24 of 30), 29 and 30 checks passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 22
   * - 20:01
     - ``wadi_hist``
     - ``signoff run --release`` on run J's build: SIGNOFF FAIL, ``levels`` alone (the partition's release run failed), 30 checks passed
     - +0.093
     - 0
     - +0.061
     - 
     - 
     - 770,273
     - 22
   * - 20:01
     - ``wadi_hist_eco``
     - ``signoff run --release`` on run J's build: SIGNOFF PASS, 32 checks
     - +0.064
     - 0
     - +0.056
     - 
     - 
     - 787,805
     - 22
   * - 20:35 (trial)
     - ``hist_channel``
     - tree stage repeated 47 times from run J's ``4_place.odb`` in scratch checkouts: 10,348 or 10,347 mirrored at eight threads, always 10,348 at one thread or with one memory arena
     - 
     - 
     - 
     - 
     - 
     - 
     - 23
   * - 21:16 (run K)
     - ``hist_channel``
     - ``MALLOC_ARENA_MAX=1 make signoff`` from a clean checkout of ``0ff109c``: 10,347 mirrored in the tree stage; SIGNOFF PASS, 29 checks (23:16); kit ECO round 1 to setup +0.298, hold +0.025 at fast, 0 banned; stopped at 00:35 (2026-12-25) with the top in detailed routing
     - +0.329
     - 0
     - +0.052
     - 
     - 
     - 408,935
     - 24
   * - 21:57 (trial)
     - ``hist_channel``
     - tree stage repeated 10 times from run K's ``4_place.odb``: 10,347 or 10,348 mirrored at eight threads with one arena; at one thread 10,347 in the build shell's environment and 10,348 in a bare one
     - 
     - 
     - 
     - 
     - 
     - 
     - 24
   * - 22:37 (trial)
     - ``hist_channel``
     - tree stage without ``optimize_mirroring``, 4 runs in both environments: one ``5_cts.odb``; placement stage, 2 runs: run K's ``4_place.odb``
     - 
     - 
     - 
     - 
     - 
     - 
     - 24
   * - 04:52 (run L)
     - ``hist_channel``
     - ``make signoff`` of ``158650b`` from a clean checkout, tree stage without mirroring: frozen level, ECO stage round 1; build LB beside it from a bare shell wrote the same databases but ``6_1_groute.odb``
     - +0.398
     - 0
     - +0.062
     - 0
     - 0
     - 408,891
     - 26
   * - 05:25 (run L)
     - ``hist_channel``
     - kit ECO, round 2 of 3 kept, banned 0, 12,704 nets rerouted; ``signoff run`` of both partition configurations: SIGNOFF PASS, 29 and 30 checks
     - +0.363
     - 0
     - +0.032
     -
     - 0
     - 433,168
     - 26
   * - 05:39 (trial)
     - ``hist_channel``
     - on run L's partition from ``3c52e15`` (partition bench): ``signoff run`` SIGNOFF PASS, 29 checks, 34.65 mW; ``make release-level-hist_channel`` SIGNOFF PASS, 30 checks
     - +0.398
     - 0
     - +0.062
     -
     -
     - 408,891
     - 26
   * - 05:52 (run L)
     - ``wadi_hist``
     - frozen ECO stage, rounds -0.117, -0.100, -0.091, -0.063 (build LB), stopped in round 5 with run L and build LB; routed database as in build LB
     - -0.063
     -
     - +0.062
     - 0
     - 0
     -
     - 26
   * - 06:13 (run M)
     - ``hist_channel``
     - ``make signoff`` of ``1a996d6`` from a clean checkout; build MB beside it from a bare shell wrote the same 117 of 118 files at both levels and both kit ECOs; frozen level as run L's; ``signoff run`` SIGNOFF PASS, 29 checks, by the partition's own bench; release run SIGNOFF PASS, 30 checks
     - +0.398
     - 0
     - +0.062
     - 0
     - 0
     - 408,891
     - 27
   * - 06:42 (run M)
     - ``hist_channel``
     - kit ECO as run L's; ``hist_channel_eco`` SIGNOFF PASS, 30 checks; release run SIGNOFF PASS, 31 checks
     - +0.363
     - 0
     - +0.032
     -
     - 0
     - 433,168
     - 27
   * - 07:08 (run M)
     - ``wadi_hist``
     - frozen level, ECO stage with capture clock lag, round 4 of 4 (-0.117, -0.030, -0.013, +0.003); ``signoff run`` SIGNOFF PASS, 30 checks; release run SIGNOFF PASS, 31 checks
     - +0.003
     - 0
     - +0.062
     -
     - 0
     - 765,604
     - 27
   * - 07:57 (run M)
     - ``wadi_hist``
     - kit ECO, round 4 of 4 kept (-0.220, -0.144, -0.158, -0.115), banned 9,560 to 0; ``wadi_hist_eco`` SIGNOFF FAIL, ``slack`` alone; ``flat-timing-eco`` FAIL on the same path
     - -0.115
     - -0.242
     - +0.061
     -
     - 0
     - 785,223
     - 27
   * - 08:04 (trial)
     - ``wadi_hist``
     - kit ECO on a copy of run M's frozen top, with the lag asking setup room of scan inputs (``bc2a11f``): round 4 of 4 kept (-0.220, -0.026, +0.056, +0.056), banned 0; ``signoff run`` of ``wadi_hist_eco``: 31 checks passed, ``record`` failed on run J's figures in the trial's checkout
     - +0.056
     - 0
     - +0.060
     -
     - 0
     - 785,269
     - 27
   * - 09:31 (run N)
     - ``wadi_hist``
     - ``make -j 2 final-wadi_hist kit-eco`` of ``bc2a11f`` on a copy of run M's build: partition ECO and kit ECO as run M's byte for byte; top frozen ECO round 3 of 3 (-0.117, -0.030, +0.063); not signed off
     - +0.063
     - 0
     - +0.062
     -
     - 0
     - 765,602
     - 27
   * - 10:05 (run N)
     - ``wadi_hist``
     - kit ECO on run N's frozen top, round 4 of 4 kept (-0.190, +0.046, +0.062, +0.062), banned 9,561 to 0, 18,238 nets rerouted; not signed off
     - +0.062
     - 0
     - +0.060
     -
     - 0
     -
     - 27
   * - 10:32 (run O)
     - ``hist_channel``
     - ``make signoff`` of ``2bbdfc4`` from a clean checkout; build OB beside it from a bare shell wrote the same 117 of 118 files at both levels and both kit ECOs; every partition database as run M's; ``signoff run`` SIGNOFF PASS, 29 checks; ``make release`` SIGNOFF PASS, 30 checks
     - +0.398
     - 0
     - +0.062
     - 0
     - 0
     - 408,891
     - 28
   * - 10:59 (run O)
     - ``hist_channel``
     - kit ECO as run M's; ``hist_channel_eco`` SIGNOFF PASS, 30 checks; ``make release`` SIGNOFF PASS, 31 checks
     - +0.363
     - 0
     - +0.032
     -
     - 0
     - 433,168
     - 28
   * - 11:24 (run O)
     - ``wadi_hist``
     - frozen level as run N's, ECO round 3 of 3 (-0.117, -0.030, +0.063); ``signoff run`` SIGNOFF PASS, 30 checks; ``make release`` SIGNOFF PASS, 31 checks
     - +0.063
     - 0
     - +0.062
     -
     - 0
     - 765,602
     - 28
   * - 12:08 (run O)
     - ``wadi_hist``
     - kit ECO as run N's, round 4 of 4 kept (-0.190, +0.046, +0.062, +0.062), banned 9,561 to 0, 18,238 nets rerouted; ``wadi_hist_eco`` SIGNOFF PASS, 31 checks; ``flat-timing-eco`` PASS; ``make release`` SIGNOFF PASS, 32 checks
     - +0.062
     - 0
     - +0.060
     -
     - 0
     - 785,222
     - 28
   * - 12:24 to 13:00 (trials)
     - ``hist_channel``
     - global route stage alone on run O's ``5_cts.odb``, 33 runs with steps at one thread: four different databases at eight threads; one with every step before the antenna repair at one thread (4 runs) and one at ``THREADS=1`` (3 runs)
     -
     -
     -
     -
     -
     -
     - 28
   * - 22:52 (run P)
     - ``hist_channel``
     - ``make final`` of ``56d058f`` (repairs at the ports), then ``make signoff`` of ``270596a``; ``hist_channel`` SIGNOFF PASS, 29 checks; kit ECO 2 rounds, banned 5,958 to 0, ``hist_channel_eco`` SIGNOFF PASS, 30 checks
     - +0.657
     - 0
     - +0.041
     - 0
     - 0
     - 402,552
     - 29
   * - 23:05 (run P)
     - ``wadi_hist``
     - placement, GR estimate -2.165
     - -1.419
     - -22.312
     - 
     - 0
     - 
     - 
     - 29
   * - 23:12 (run P)
     - ``wadi_hist``
     - global route
     - -2.178
     - -62.009
     - -0.114
     - 0
     - 
     - 
     - 29
   * - 23:33 (run P)
     - ``wadi_hist``
     - detailed route, extracted
     - -1.403
     - -33.094
     - -0.151
     - 
     - 0
     - 
     - 29
   * - 23:52 (run P)
     - ``wadi_hist``
     - frozen ECO rounds -1.409, -1.274; stopped in round 3 (filter stage 9, 9.1 ns of logic)
     - -1.274
     - 
     - +0.062
     - 
     - 0
     - 
     - 29
   * - 00:06 (run Q)
     - ``wadi_hist``
     - ``make signoff`` of ``a283301`` (clamp in stage 8) on run P's partition; placement, GR estimate -0.827
     - -0.061
     - -0.434
     - 
     - 0
     - 
     - 658,787
     - 29
   * - 00:07 (run Q)
     - ``wadi_hist``
     - tree step
     - -0.311
     - -5.467
     - +0.079
     - 
     - 
     - 768,182
     - 29
   * - 00:11 (run Q)
     - ``wadi_hist``
     - global route
     - -1.011
     - -34.081
     - -0.063
     - 0
     - 
     - 782,894
     - 29
   * - 00:27 (run Q)
     - ``wadi_hist``
     - detailed route, extracted
     - -0.920
     - -54.512
     - +0.023
     - 
     - 0
     - 783,003
     - 29
   * - 00:47 (run Q)
     - ``wadi_hist``
     - frozen ECO, round 3 of 4 kept (-0.162, -0.098, +0.055, +0.055), one slew miss at a track memory's data pin; ``wadi_hist`` SIGNOFF FAIL (``electrical``, and ``shift`` ``slack`` and ``crossings`` on the constraints, mended in ``ff23100``)
     - +0.055
     - 0
     - +0.060
     - 
     - 0
     - 784,772
     - 29
   * - 01:48 (run Q)
     - ``wadi_hist``
     - kit ECO, round 4 of 4 (-0.272, -0.274, -0.296, -0.280) on the filter's stage 8, banned 10,337 to 0, the same slew miss; not signed off, run stopped
     - -0.280
     - -2.420
     - +0.060
     - 
     - 0
     - 
     - 29
   * - 01:45 (run R)
     - ``wadi_hist``
     - frozen ECO of ``fa1e80c`` (a buffer for a driver at its largest drive) on run Q's routed top, round 3 of 3 (-0.162, -0.100, +0.055), no electrical miss
     - +0.055
     - 0
     - +0.060
     - 
     - 0
     - 784,806
     - 29
   * - 05:02 (run S)
     - ``hist_channel``
     - kit ECO of ``2ca0e5e`` (clock steps, no pin swaps) on run R's frozen partition, round 2 of 2, the same DEF as run R's; ``hist_channel_eco`` SIGNOFF PASS, 30 checks
     - +0.606
     - 0
     - +0.040
     - 
     - 0
     - 426,057
     - 30
   * - 05:22 (run S)
     - ``wadi_hist``
     - kit ECO of ``2ca0e5e`` on run R's frozen top, round 3 of 4 kept (-0.256, -0.043, +0.026, +0.026), banned 10,337 to 0, no electrical miss; ``wadi_hist_eco`` SIGNOFF PASS, 31 checks
     - +0.026
     - 0
     - +0.054
     - 
     - 0
     - 805,741
     - 30
   * - 09:42 (run T)
     - ``hist_channel``
     - ``make signoff`` of ``47de44b`` from a clean checkout: frozen ECO and final, every database the same file as run R's up to the DEF; ``hist_channel`` SIGNOFF PASS, 29 checks
     - +0.657
     - 0
     - +0.041
     - 
     - 0
     - 402,552
     - 31
   * - 10:07 (run T)
     - ``hist_channel``
     - kit ECO, round 2 of 2, the same DEF as runs R and S; ``hist_channel_eco`` SIGNOFF PASS, 30 checks
     - +0.606
     - 0
     - +0.040
     - 
     - 0
     - 426,057
     - 31
   * - 10:36 (run T)
     - ``wadi_hist``
     - frozen ECO with late clk pins set, round 3 of 3 (-0.162, -0.100, +0.055), ``u_channel0``'s last pin buffer at drive 8, pins 0.020, -0.055, 0.025 and -0.020 ns early; ``wadi_hist`` SIGNOFF PASS, 30 checks; ``make targets`` PASS
     - +0.055
     - 0
     - +0.060
     - 
     - 0
     - 784,750
     - 31
   * - 11:28 (run T)
     - ``wadi_hist``
     - kit ECO with the pins set in every round, round 3 of 4 kept (-0.260, -0.055, +0.032, +0.032), banned 10,333 to 0, no electrical miss; ``wadi_hist_eco`` SIGNOFF PASS, 31 checks; ``make targets-eco`` PASS
     - +0.032
     - 0
     - +0.054
     - 
     - 0
     - 805,648
     - 31
   * - 00:35 (run U)
     - ``hist_channel``
     - ``make signoff`` of ``7ab4a77`` from a clean checkout, 566 antenna diodes at inputs and memories: frozen ECO and final (the same database in the starts of ``82a0c9b`` and ``768878c``); ``hist_channel`` SIGNOFF PASS, 30 checks with the planted faults at ``768878c``
     - +0.659
     - 0
     - +0.052
     - 0
     - 0
     - 405,498
     - 32
   * - 01:00 (run U)
     - ``hist_channel``
     - kit ECO, round 2 of 2; ``hist_channel_eco`` SIGNOFF PASS, 30 checks
     - +0.409
     - 0
     - +0.044
     -
     - 0
     -
     - 32
   * - 02:16 (run U)
     - ``wadi_hist``
     - frozen ECO of ``82a0c9b`` with 1,576 diodes placed at global route, rounds -0.262, -0.083, -0.050, -0.081, -0.061, round 3 kept (round 4 of ``7ab4a77`` had stopped with RSZ-0074); GDS antennas: no fault
     - -0.050
     - -0.050
     - +0.061
     - 0
     - 0
     - 788,495
     - 32
   * - 02:52 (run U)
     - ``wadi_hist``
     - frozen ECO of ``768878c`` (capture lag with 0.15 ns of room), rounds -0.262, -0.083, +0.060, round 3 kept; ``wadi_hist`` SIGNOFF PASS, 31 checks; ``make antenna`` PASS
     - +0.060
     - 0
     - +0.061
     - 0
     - 0
     - 788,491
     - 32
   * - 03:36 (run U)
     - ``wadi_hist``
     - kit ECO, rounds -0.342, -0.008, +0.064, +0.064, round 4 kept, banned 10,282 to 0, ``u_channel2``'s clk pin 0.067 ns late; ``wadi_hist_eco`` SIGNOFF PASS, 31 checks; ``make antenna-eco`` PASS
     - +0.064
     - 0
     - +0.060
     -
     - 0
     -
     - 32

The three top runs of 04:01 to 04:06 ran on a working tree with an uncommitted change to the filter's
reciprocal stage; every other row ran the committed RTL of its time. From 15:46 on, runs ran on a new
machine; the rows name the commit of the flow, and the RTL is that of ``ab1eaf2`` up to run O. Runs P, Q, R, S and T ran the RTL and scripts of the commits that their rows name. Run G and the trial after it ran on another new machine, run G from a clean checkout of ``e1474d4``.
