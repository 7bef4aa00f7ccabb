Run J: both levels and both kit-update ECOs from one clean checkout
===================================================================

Run J ran on 2026-12-24 from 14:35 to 18:20, ``make signoff THREADS=8`` from a clean checkout of
``0298aed`` with an empty ``build/``. It rebuilt both frozen levels and both kit-update ECOs, ran
``signoff run --record`` on the four configurations, built the hand-off and ran the own checks. Figures
are ``signoff``'s unless a line names the flow or one of our own scripts. Times are those of the files
that each step wrote.

What changed after run I
------------------------

The frozen design's scripts and constraints are those of ``4020cc4`` (run I). The only flow change is
``5c341de`` in the kit ECO: the front-end and host inputs' hold is repaired against a minimum input delay
0.12 ns below the constraints' (review row K10). Later commits changed documents, records and pictures.

Repeatability
-------------

Runs H and I built byte-identical partition databases. Run J's partition is byte-identical to run I's up
to ``4_place.odb`` and differs from ``5_cts.odb`` on. The two logs of the tree step first differ at the
detailed placement after hold repair, which mirrored 10,348 instances in run J and 10,347 in run I
(``DPL-0020``), with every line before it equal (576 hold buffers in both). The same thread count
(8) did not repeat that step exactly; run J shared the machine with a CI run while it ran. From there
both levels differ a little from run I, and every figure below is run J's own.

Frozen levels
-------------

The partition's ECO stage started at setup +0.361 ns, hold +0.048 ns and six electrical misses and
ended after round 1 at +0.359 ns and +0.049 ns with none (23,671 standard cells). Its 16 port lag
buffers brought the port registers' mean clock arrival from 1.849 to 1.923 ns against a register mean of
1.929 ns.

The top's ECO stage started at setup -0.717 ns, hold -0.027 ns and 14 electrical misses, and kept
round 3: setup +0.093 ns, hold +0.061 ns, none electrical, no router or antenna violation (42,904
standard cells, 78.7%). Its partition clock pins ended -0.043, -0.013, +0.015 and +0.006 ns early
against their targets.

Kit-update ECOs
---------------

.. code-block:: text

   hist_channel: kit ECO round 1 from: setup_slow 0.323 hold_slow 0.036 ... hold_fast 0.065 ... banned 6116
   hist_channel: kit ECO round 3: setup_slow 0.350 hold_slow 0.048 ... hold_fast 0.045 ... banned 0 nets_rerouted 2 router_violations 0 antenna_violations 0
   hist_channel: kit ECO: the stage keeps round 3 of 3
   wadi_hist: kit ECO round 1 from: setup_slow -0.364 hold_slow 0.032 electrical_slow 7 ... hold_fast -0.124 ... banned 9698
   wadi_hist: kit ECO round 1: setup_slow -0.177 ... hold_fast -0.002 electrical_fast 2 banned 0 nets_rerouted 18176
   wadi_hist: clock nets given a lag buffer for their registers below the margin: 0, setup -0.034
   wadi_hist: kit ECO round 3: setup_slow 0.064 ... hold_fast 0.037 ...
   wadi_hist: kit ECO round 4: setup_slow 0.064 hold_slow 0.160 ... hold_fast 0.056 ... banned 0 nets_rerouted 2 router_violations 0 antenna_violations 0
   wadi_hist: kit ECO: the stage keeps round 4 of 4

The top's ECO hold figures include the 0.12 ns below the constraints on the front-end and host inputs.
The top's ECO has 45,207 standard cells at 78.9%.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
     - IR drop
     - Power
   * - ``hist_channel``
     - SIGNOFF PASS, 29 checks (15:05)
     - +0.359 / +1.631 / +1.928
     - +0.049 / +0.074 / +0.063
     - 0.126%
     - 34.57 mW
   * - ``wadi_hist``
     - SIGNOFF PASS, 30 checks, ``drc`` and ``levels`` included (17:40)
     - +0.093 / +1.553 / +1.950 (func); +5.084 / +6.537 / +7.311 (shift)
     - +0.187 / +0.111 / +0.061 (both modes)
     - 0.180%
     - 166.97 mW
   * - ``hist_channel_eco``
     - SIGNOFF PASS, 30 checks (15:34)
     - +0.350 / +1.743 / +2.104
     - +0.048 / +0.052 / +0.045
     - 0.133%
     - 35.41 mW
   * - ``wadi_hist_eco``
     - SIGNOFF PASS, 31 checks, ``drc``, ``levels`` and ``frozen`` included (18:11)
     - +0.064 / +1.695 / +2.062 (func); +4.933 / +6.408 / +7.248 (shift)
     - +0.160 / +0.104 / +0.056 (both modes)
     - 0.177%
     - 171.06 mW

Shift mode of the partition reads +15.832 / +17.251 / +17.635 ns of setup. The partition has 23,671
placed cells at 52.35% (26,499 at 53.62% after its ECO), the top 42,904 at 78.73%. Mutants: the
partition 26 of 30 and 19 of 20 with both benches, the top 28 of 30 and 17 of 20; coverage of lines and
branches 99.4% and 98.2% in the partition, 99.0% and 97.0% at the top.

The machine had a 32 GB swap file from 14:58, after run I2's out-of-memory kill (record 20). A memory
log sampled every 30 s from 14:59 read at most 26.4 GB in use and no swap used, while both tops'
sign-offs ran their ``drc`` side by side.

Own checks, each after the four sign-offs and the hand-off (``build/handoff/``, 18:11), each with its
bad-input run failing as it should:

* four-state reset simulation: ``FOURSTATE PASS``, 0 assertion failures;
* scan shift: ``SCAN SHIFT PASS`` at both levels, 2 and 11 chains;
* flat timing, 6 sessions: ``func`` setup +0.093 / +1.541 / +1.939 ns and hold +0.048 / +0.073 /
  +0.061 ns at slow / typ / fast; ``shift`` setup +5.084 / +6.537 / +7.311 ns, hold the same as
  ``func``;
* ``make targets``: 12 of 12; the partitions' register means +0.035, +0.008, -0.019 and -0.012 ns and
  their port registers' means -0.012, -0.039, -0.067 and -0.059 ns from the top's (allowance 0.1 ns); IR
  0.180% + 0.126% = 0.307% (limit 3%); partition utilization 52.35% against 52% +- 1;
* floorplan check of both placed levels: pass;
* kit update, kit groups: their bad-input runs fail as they should;
* ECO targets: no banned instance at either level; outline, macros (4 and 8), pins (203 and 153) and the
  partition's view unchanged; 17,555 of 17,555 (100.00%) and 33,169 of 33,206 (99.89%) standard cells of
  unbanned masters unchanged in master and place.

Release runs
------------

``signoff run --release`` on run J's build, each into a folder of its own (15:36 to 15:55, beside the
top's build):

* ``hist_channel``: SIGNOFF FAIL, 29 passed, failed ``mutants`` alone (``fail all: 80 % (at least 85),
  24 of 30 caught``; the survivors are 2, 5, 7, 10, 13 and 24, as in record 14).
* ``hist_channel_eco``: SIGNOFF FAIL, 30 passed, failed ``mutants`` alone (the same count).

The release runs of ``wadi_hist`` and ``wadi_hist_eco`` were not made. The first would fail ``levels``,
which reads the partition's release run, as in runs G and I; each takes over an hour at the top, most
of it in ``drc``, and they were not started before this record was written. They were made afterwards
(record *Release runs on run J's build*).

Open
----

* Release 1.0: the partition's release runs fail ``mutants`` (24 of 30 by the top's bench, bar 26). The
  six survivors change nothing at the top's ports (record 14), so release 1.0 is not made.
* The flow did not repeat the tree step's detailed placement exactly at a fixed thread count (above).

Pictures
--------

``make picture-hist_channel picture-kit-hist_channel picture-wadi_hist picture-kit-wadi_hist`` on run J's
build after the run drew ``runs/hist_channel_final.png``, ``runs/hist_channel_kit_eco.png``,
``runs/wadi_hist_final.png`` and ``runs/wadi_hist_kit_eco.png``.
