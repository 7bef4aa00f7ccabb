Run I: the frozen design signs off at both levels
==================================================

Run I ran on 2026-12-24 from 05:58 to 08:23, ``make signoff THREADS=8`` from a clean checkout of
``4020cc4`` with an empty ``build/``. Figures are ``signoff``'s unless a line names the flow or one of
our own scripts.

What changed after run H
------------------------

Run H's top missed hold in shift mode at the fast corner by 0.011 ns from ``scan_in[9]`` (record 19).
``4020cc4`` makes the flow's cuts on the scan ports ``-setup`` only and lowers the scan inputs' minimum
input delay in ``flow.sdc`` by 0.15 ns, so that every hold repair of the top's flow sees those paths.
The partition's files did not change, and its ``6_final.odb`` is byte-identical to run H's (md5
``b71da82e``).

Before its ECO the top's flow read hold at -0.084 ns, and round 1 added 32 hold buffers:

.. code-block:: text

   before the ECO: setup -0.447 hold -0.084 electrical 14
   ECO round 1 after: setup 0.0636 hold 0.0574 electrical 0, router violations 0, antenna violations 0
   ECO: the stage ends on round 2 of 3: setup 0.0633 hold 0.0588 electrical 0

The top has 42,906 standard cells at 78.7%, and its partition clock pins read -0.059, -0.014,
+0.002 and -0.028 ns early against their targets after the kept round.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
     - IR drop
     - Power
   * - ``hist_channel``
     - SIGNOFF PASS, 29 checks (06:27)
     - +0.329 / +1.651 / +1.922
     - +0.049 / +0.049 / +0.052
     - 0.127%
     - 34.57 mW
   * - ``wadi_hist``
     - SIGNOFF PASS, 30 checks, ``drc`` and ``levels`` included (08:16)
     - +0.063 / +1.511 / +1.946 (func); +5.051 / +6.479 / +7.280 (shift)
     - +0.203 / +0.114 / +0.059 (func); +0.203 / +0.113 / +0.059 (shift)
     - 0.219%
     - 167.51 mW
   * - ``hist_channel_eco``
     - SIGNOFF PASS, 30 checks (06:57)
     - +0.278 / +1.759 / +2.132
     - +0.054 / +0.050 / +0.043
     - 0.133%
     - 35.42 mW
   * - ``wadi_hist_eco``
     - stopped at 07:59 in ``drc``, see below
     -
     -
     -
     -

Shift hold at the fast corner went from -0.011 ns (run H) to +0.059 ns. Our own scripts all passed,
each with its bad-input run failing as it should: four-state, scan shift, flat timing, ``make
targets`` (12 of 12), the floorplan check, kit update, kit groups and ECO targets.

.. list-table::
   :header-rows: 1

   * - Flat timing (run I)
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - ``func``
     - +0.063 / +1.414 / +1.867
     - +0.048 / +0.048 / +0.050
   * - ``shift``
     - +5.051 / +6.479 / +7.280
     - +0.048 / +0.048 / +0.050

.. list-table::
   :header-rows: 1

   * - Copy (``make targets``, run I)
     - Registers against the top's mean (ns)
     - Port registers against the top's mean (ns)
   * - ``u_channel0``
     - +0.044
     - -0.003
   * - ``u_channel1``
     - +0.009
     - -0.038
   * - ``u_channel2``
     - -0.009
     - -0.056
   * - ``u_channel3``
     - +0.020
     - -0.026

The allowance is 0.1 ns. ``make eco-targets`` on run I's kit ECO databases found no banned instance,
the outline, macros, pins and partition view unchanged, and 99.99% (17,562 of 17,564) and 99.90%
(33,164 of 33,196) of the unbanned standard cells unchanged.

Top kit ECO
-----------

With the capture-clock step of ``e60116e`` the top's kit ECO took four rounds:

.. code-block:: text

   kit ECO round 1: setup_slow -0.214 ... hold_fast 0.035
   clock nets given a lag buffer for their registers below the margin: 4, setup 0.027
   kit ECO round 2: setup_slow 0.012 ... hold_fast 0.037
   kit ECO round 4: setup_slow 0.052 hold_slow 0.185 ... hold_fast 0.058 ... banned 0

Its sign-off timing reports (func and shift, fast corner) then showed five hold misses, all from the
front-end inputs into the partition pins:

.. code-block:: text

   fe_ts[58] (input port clocked by clk) -> u_channel3 (fe_ts[10])   -0.0255   slack (VIOLATED)
   fe_ts[0], fe_ts[1], fe_ts[2] -> u_channel0; fe_ts[59] -> u_channel3

The kit ECO had read these paths at +0.058 ns or better. The inputs' delays refer to a register that
``at_mean_arrival`` picks: sign-off, with one corner loaded, picks one at each corner
(``host_track_record[125]`` at the fast corner, ``u_track_table.g_bank[1].start_only_held`` at the slow
one), and the kit ECO, with all corners loaded, picks one for all of them. The run was stopped by hand
in ``drc``, so ``make signoff`` reported no verdict for ``wadi_hist_eco`` and ``make handoff`` failed
for want of its report.

``5c341de`` lowers the minimum input delay of the front-end and host inputs by 0.12 ns in a copy of the
top's flow constraints that the kit ECO reads; the frozen flow and the modes' files are unchanged. Its
guard fails unless both lines are found, which a copy without the host line showed (``FLOW FAIL: ... 1
minimum input delays of 0.0 on $front_end_inputs and $host_inputs, expected 2``). The kit ECO of both
levels was then run again on a copy of run I's build (run I2, below).

Release runs
------------

``signoff run --release`` on run I's build, each into a folder of its own:

* ``hist_channel``: SIGNOFF FAIL, 29 passed, failed ``mutants`` alone (24 of 30 with the top's bench,
  bar 26).
* ``hist_channel_eco``: SIGNOFF FAIL, 30 passed, failed ``mutants`` alone (the same count).

Run I2: the top's kit ECO again
-------------------------------

Run I2 copied run I's build and ran ``make kit-eco THREADS=8`` of ``5c341de`` from 08:00. The
partition's kit ECO came out with ``7_kit.odb``, the LEF and the three Liberty views byte-identical to
run I's; ``7_kit.gds``, written again, has the same length and differs in 936 bytes (``cmp -l``), so
run I's sign-off report of the partition ECO no longer names it. The top's kit ECO:

.. code-block:: text

   data input minimum delays lowered by 0.12 ns: 2
   kit ECO round 1 from: setup_slow -0.380 ... hold_typ -0.005 ... hold_fast -0.086 ... banned 9710
   kit ECO round 1: setup_slow -0.244 ... hold_fast -0.031 ... banned 0
   clock nets given a lag buffer for their registers below the margin: 6, setup -0.063
   clock nets given a lag buffer for their registers below the margin: 1, setup 0.012
   kit ECO round 3: setup_slow -0.009 ... hold_fast 0.042
   kit ECO round 4: setup_slow 0.010 hold_slow 0.186 ... hold_fast 0.058 ... banned 0
   kit ECO: the stage keeps round 4 of 4

The ECO's own hold figures include the 0.12 ns; the -0.031 ns after round 1 was at ``host_rx_last``.
The extra hold buffers on the input paths cost setup, and the last round kept +0.010 ns at the slow
corner, against +0.052 ns in run I. The top has 45,322 standard cells at 78.9%.

``signoff run signoff/wadi_hist_eco.toml --record`` from 08:50 ended SIGNOFF FAIL with 28 checks passed and ``drc``, ``lvs`` and
``levels`` failed:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 721 s
           error inside/hist_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   ERROR drc          2 of 3 items passed, 11408 s
           error run: klayout exited with -9: no output; see .../drc/extra0.log
   FAIL  levels       0 of 1 items passed, 0 s
           fail hist_channel: no run of its own has judged this GDS; see 'signoff help levels'

``lvs`` and ``levels`` read the partition ECO's GDS of run I2, which no sign-off run in that build had
judged (the report there is run I's, of the earlier GDS). The first extra deck of ``drc``, started at 08:57, was
ended at 10:08:57 by the kernel's out-of-memory killer (``dmesg``: ``Out of memory: Killed process 6151
(klayout.bin) ... anon-rss:14248712kB``), while the run had six tools going on a machine of 47 GB with
no swap; the run went on with its other decks and ended at 12:00. A swap file of 32 GB was added to the
machine afterwards. ``power_mw`` of this run, 29.93 mW, counts the top's own cells and not the partitions, for the
same want of the partition's report. Every other check passed. Its timing:

.. list-table::
   :header-rows: 1

   * - ``wadi_hist_eco`` (run I2)
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - ``func``
     - +0.010 / +1.781 / +2.131
     - +0.186 / +0.115 / +0.058
   * - ``shift``
     - +4.768 / +6.319 / +7.190
     - +0.186 / +0.115 / +0.058

The front-end inputs' hold at the fast corner went from -0.026 ns to within the worst figure above.
``make eco-targets`` on run I2's databases passed at both levels (no banned instance; 99.99% and 99.87%
of unbanned cells unchanged), and ``eco-targets-bad`` failed on its altered copies as it should.

The release run of ``wadi_hist`` on run I's build failed ``levels`` alone (30 checks passed), which
reads the partition's release run:

.. code-block:: text

   fail hist_channel: .../signoff_rel/hist_channel/report.json says FAIL

No release run of ``wadi_hist_eco`` was made.
