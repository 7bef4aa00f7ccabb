Run G: partition clock pins aimed at the port registers too, and the top's kit ECO closed
==========================================================================================

Run G started 2026-12-23 at 21:38 and ran past midnight; times after 00:00 are of 2026-12-24. Figures
are the flow's own timing (``flow.sdc``, 5% derates) unless a line names ``signoff`` or flat timing.

What changed after run F
------------------------

Three causes that run F's reports showed (record 17) were each fixed in ``e1474d4``:

* Port registers' clock arrival. ``make targets`` on run F found each partition's port registers 0.107 to
  0.191 ns before the top's mean while the partitions' register means lay within 0.069 ns: inside the
  partition the port registers take the clock 0.122 ns before the partition's mean, and the top's ECO
  aimed each partition clock pin at the register mean. The partition's views now give, for each
  transition at the pin, both the register mean and the port registers' mean (``write_insertion_table``
  in ``flow/checks.tcl``; the port registers are found as the flat timing session finds them), and
  the ECO aims each pin midway between them. Both means then have about 40 ps to spare on each side.
  The pin tolerance went from 50 to 30 ps, and each step tries a buffer of drive 4, 8 or 16 and keeps
  the one that leaves the pin nearest its target.
* Partition view in the top's kit ECO. The top's kit ECO database kept the frozen partition view, so
  ``wadi_hist_eco`` failed ``macros``. Before round 1, the four partition instances now take the
  master of the ECO partition's LEF (``7_abstract``), read into a library of its own, and the frozen
  master is removed; the ECO's routes then see the ECO view's obstructions.
* Drive-1 XNOR2 groups on the top's worst paths. From round 2, each drive-1 group whose output has less
  than the setup margin is built again in the drive-2 form (NOR2 with A21O_2 or A21OI_2), and the top
  runs up to four rounds.

``c721199`` writes both means as 0 in a view of the placed partition (ideal clock), which CI builds; the
views of the routed partition are the same as ``e1474d4``'s. A clean clone of ``c721199`` passed CI,
9 of 9 steps, with an empty HOME (21:45 to 22:10).

Run G
-----

``make signoff THREADS=8`` from a clean checkout of ``e1474d4`` with an empty ``build/``, from 21:38.

Partition. ``6_final.odb`` is byte-identical to runs D, E and F (md5 ``4c88e92f``). Its views now hold
the port registers' mean: at the slow corner, 1.581 ns for the registers and 1.458 ns for the port
registers at an ideal edge, 1.701 and 1.579 ns at 0.3 ns. Final at 21:57; sign-off 21:57 to 22:16:
SIGNOFF PASS, 29 checks, func setup +0.342 / +1.657 / +1.928 ns, hold +0.059 / +0.070 / +0.045 ns at
slow, typical and fast, IR drop 0.126%, 34.56 mW.

Top, to the frozen database. Placement, tree step and global route read the same figures as run F
(-0.010, -0.043 and -0.786 ns; overflow 0). The ECO (to 23:06):

.. list-table::
   :header-rows: 1

   * - ECO round (run G)
     - Setup (ns)
     - Hold (ns)
     - Electrical
     - Clock pins early against their targets (ns), channels 0 to 3
   * - before
     - -0.499
     - +0.017
     - 13
     - 0.324, 0.042, 0.349, 0.442
   * - 1
     - +0.017
     - +0.061
     - 4
     - 0.045, 0.040, 0.064, 0.137
   * - 2 (kept)
     - +0.067
     - +0.061
     - 0
     - 0.045, 0.041, -0.055, 0.096
   * - 3
     - +0.067
     - +0.061
     - 0
     - 0.045, 0.041, -0.055, -0.026

Round 3 had the same slack as round 2, so the stage kept round 2, with channel 3's pin 0.096 ns early.
In rounds 2 and 3 channels 0 and 1 stayed 0.04 ns early: of the three buffers, the drive-4 one put the
pin 0.075 and 0.27 ns late and the drive-8 one left it earlier than before (0.071 and -0.121), since
a sharper edge at the pin shortens the partition's own insertion delay. The frozen top: 42,987 cells,
78.7%, setup +0.067 ns, hold +0.061 ns, no electrical miss.

``make targets`` in run G (00:44), on the ``func`` session of flat timing at the slow corner, read the
clock arrivals against the top's register mean (5,401 registers, 3.656 ns from the ``clk`` pin; each
partition has 3,122 registers, 186 of them port registers):

.. list-table::
   :header-rows: 1

   * - Partition copy
     - Registers' mean (ns)
     - Port registers' mean (ns)
     - Pin in the ECO (ns early)
   * - ``u_channel0``
     - -0.012
     - -0.134 (miss)
     - 0.045
   * - ``u_channel1``
     - +0.018
     - -0.105 (miss)
     - 0.041
   * - ``u_channel2``
     - +0.087
     - -0.035
     - -0.055
   * - ``u_channel3``
     - -0.064
     - -0.186 (miss)
     - 0.096

Against run F (-0.191, -0.107, -0.153, -0.181 ns for the port registers) the aim moved the worst copy
by 0.005 ns only. Flat timing reads the registers' mean 0.028 to 0.029 ns earlier than the ECO's
estimate on channels 0, 2 and 3, and 0.002 ns on channel 1. So the target is missed for three causes
together: the kept round (channel 3), steps that are too coarse for the 40 ps on either side
(channels 0 and 1), and a 0.03 ns difference between the view's insertion delay and the flat timing.

Kit ECO, partition (22:16 to 22:37, in ``make signoff``): the same figures as record 17's trial, round 3
kept, setup +0.298 ns, hold +0.044 ns, 0 banned instances, 26,428 cells, 53.6%. Sign-off
``hist_channel_eco`` 22:37 to 22:57: SIGNOFF PASS, 30 checks, func setup +0.298 / +1.746 / +2.136 ns,
hold +0.052 / +0.044 / +0.042 ns, IR drop 0.136%, 35.41 mW, DRC and LVS clean.

Kit ECO, top (23:08 to 23:43). Before round 1 the four partition instances took the ECO partition's
view. Round 0 counted 9,835 banned instances and read -0.441 ns of setup at the slow corner on the
updated RC.

.. list-table::
   :header-rows: 1

   * - ``wadi_hist`` kit ECO (run G)
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
     - Electrical
     - Groups rebuilt at drive 2; buffers for loads off the worst paths
     - Nets rerouted
   * - frozen, updated RC
     - -0.441 / 1.633 / 2.021
     - 0.180 / 0.079 / 0.033
     - 8
     -
     -
   * - round 1
     - -0.163 / 1.782 / 2.103
     - 0.207 / 0.112 / 0.050
     - 3
     - 26 built at drive 2 from the start (below 0.2 ns)
     - 18,049
   * - round 2
     - -0.042 / 1.786 / 2.106
     - 0.207 / 0.112 / 0.056
     - 0
     - 60; 6
     - 290
   * - round 3
     - -0.006 / 1.786 / 2.106
     - 0.207 / 0.112 / 0.056
     - 0
     - 1; 1
     - 56
   * - round 4 (kept)
     - +0.058 / 1.786 / 2.106
     - 0.207 / 0.112 / 0.060
     - 0
     - 0; 0
     - 8

Round 1 swapped 8,643 cells and split 1,192 XOR2 and XNOR2 into groups. The kept database has 44,998
standard cells, 786,971 um2 of cells and 78.9% utilization, no banned instance, and no router or antenna
violation.

Sign-off and own checks of run G
--------------------------------

``wadi_hist`` (23:07 to 00:28): SIGNOFF PASS, 30 checks, ``drc`` (0 violations) and ``levels`` included.
Func setup +0.067 / +1.418 / +1.872 ns and hold +0.217 / +0.121 / +0.061 ns at slow, typical and fast;
shift setup +4.78 / +6.31 / +7.19 ns and hold +0.217 / +0.101 / +0.043 ns. IR drop 0.182%, 166.51 mW,
mutants 28 of 30 (control 17 of 20), coverage 99.0% of lines and 97.0% of branches, LVS clean.

``wadi_hist_eco``: its first run (from 23:43) passed every check that it ended but failed ``slack`` and
``macros`` on the rows ``wadi_hist_eco:slack`` and ``wadi_hist_eco:macros`` of ``signoff/pending``
("nothing fails under the pending row ...: remove the row"), so it could not end in a pass. It was
stopped at 00:34 during ``drc``, the rows were removed (``2fd9cdf``, copied into the run's checkout),
and ``signoff run signoff/wadi_hist_eco.toml --record -j 6 --out build/signoff/wadi_hist_eco`` ran again
on the same build from 00:35. ``make signoff`` meanwhile found no report of ``wadi_hist_eco`` for the
hand-off (``HANDOFF FAIL``) and went on to the own checks.

The second run ended at 02:07: SIGNOFF PASS, 31 checks, ``drc`` (0 violations, 5,564 s) and ``levels``
included. Func setup +0.058 / +1.838 / +2.145 ns and hold +0.207 / +0.091 / +0.040 ns at slow, typical
and fast; shift setup +4.97 / +6.46 / +7.28 ns and hold +0.130 / +0.054 / +0.014 ns; IR drop 0.187%,
170.40 mW, mutants 28 of 30 (control 17 of 20), LVS clean, ``frozen`` passed. Against the frozen top it
added 3,168 cells, removed 1,192, resized 8,690 and moved 259, and rerouted 18,467 nets (the command's
own count). ``make handoff`` in the same build then wrote ``build/handoff/`` from the ECO databases
with the four sign-off reports (02:13).

Own checks (00:35 to 00:45), from ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``fourstate``, ``scan-shift`` (13 chains), ``check-floorplan``, ``kit-update-bad``,
       ``kit-groups-bad``, and the ``-bad`` run of each
     - pass (each bad-input run failed as it must)
   * - ``flat-timing`` (6 sessions)
     - pass: func setup +0.067 / +1.343 / +1.809 ns, hold +0.057 / +0.065 / +0.061 ns; shift setup
       +4.783 / +6.313 / +7.193 ns, hold +0.057 / +0.065 / +0.053 ns; TNS 0
   * - ``targets``
     - fail, 3 of 12: ``port_arrival`` of ``u_channel0``, ``u_channel1``, ``u_channel3`` (above);
       utilization 52.31%, register means and IR split (0.182 + 0.126 = 0.308%) pass; listed as
       ``own:targets``
   * - ``eco-targets``
     - pass: no banned instance at either level; die, core, macros (4 and 8) and pins (203 and 153)
       unchanged; the top's partition views of the same size and pins; 17,531 of 17,531 (100%) and
       33,105 of 33,152 (99.86%) unbanned standard cells unchanged

Release runs (``signoff run --release``, each with an ``--out`` outside ``build/signoff/`` so that the
top's ``levels`` reads the recorded partition runs): ``hist_channel`` (23:48 to 00:00) and
``hist_channel_eco`` (00:12 to 00:28) each failed ``mutants`` alone, 24 of 30 by the top's bench (the
survivors of record 14), with 29 and 30 checks passed.
``wadi_hist`` (00:45 to 01:15) passed 30 checks, ``drc`` and ``record`` included, and failed ``levels``
alone, which read the partition's release run beside it. ``wadi_hist_eco`` (01:47 to 02:18) gave SIGNOFF
PASS with 32 checks: its ``levels`` reads the ``report`` that its ``[[macro]]`` names, the partition ECO's
sign-off run in ``build/signoff/``, which passed, and not the partition ECO's release run.

Trials on the clock pins
------------------------

Two trials ran the frozen ECO again on copies of run G's routed top (``6_2_route``) in a build of their
own, at four threads, so their figures are not run G's.

* Finer changes judged on estimates (a first variant of ``e638154``, not committed): a buffer of drive
  4, 8 or 16, the pin buffer resized, or the pin buffer removed, whichever left the pin nearest its
  target on estimated wires. After round 1 the pins read 0.052, 0.041, 0.068 and 0.101 ns early
  against estimates of -0.013, 0.042, 0.052 and 0.055; after round 2, 0.026, 0.042, -0.044 and 0.088.
  Stopped after round 2.
* The same changes judged by their difference on estimates (``e638154``): the pin is timed again after
  the trials are undone, with the net that fed it estimated as well, and each change's shift is added
  to the extracted offset. Round 1 predicted -0.005 to 0.048 ns and the extraction read 0.200, 0.041,
  0.085 and 0.296 ns; round 2 read -0.050, 0.041, 0.014 and -0.080; round 3 -0.037, 0.041, 0.018 and
  0.073, and the stage kept round 2 (the ranking put pins off target before slack, and both rounds had
  three).

The estimate of a partition clock pin's arrival after a change differs from the next extraction by 0.05
to 0.2 ns, which is more than the 0.04 ns on either side of the midpoint. No change at the pin alone has
met the target in three runs of the ECO, and the trial was reverted (``444be8a``).

* Port registers nearer the partition's mean (``773325d``). In the partition's tree step, port registers
  more than 0.05 ns before the register mean get a drive-4 buffer in front of their clock pins, one for
  the early port registers of each clock net. From run G's placed partition, at six threads, in a build
  of its own (01:06 to 01:24): 16 buffers; on the tree step's estimates the port registers went from
  0.075 to 0.006 ns before the mean, and on the routed database the views give 0.047 ns (run G:
  0.122 ns). The partition closed at setup +0.359 ns and hold +0.049 ns, 23,671 cells, 52.4%. With 0.047
  ns between the means, both are within 0.1 ns of the top's for a register mean from -0.053 to +0.100
  ns, about 0.076 ns on either side of the middle instead of 0.039. Not yet through the top, its ECO and
  sign-off; reverted (``1dde995``) so that the frozen design stays the one that run G built.
