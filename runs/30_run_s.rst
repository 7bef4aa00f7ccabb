Run S: the top's kit ECO by clock steps on register chains
============================================================

Run R's top kit ECO ended its four rounds at -0.241 ns of setup at the slow corner, on the filter's
stage 8 from ``motion_low`` (the low half of the wide product) into ``s8_rate_clamped`` (record 29,
review row K13). Run S reran the kit ECO of both levels with a new clock step procedure and ran the
four sign-off configurations and the project's own checks, all on run R's frozen databases.

Why the ECO stopped
-------------------

Round 4's setup repair reported the stage closed by estimate, and its extraction did not::

   final |  0 |  6 |  0 |  0 | 25 | +0.0% |  0.051 | ... | u_update_pipeline.u_filter.s8_rate_clamped\[5\]$_SDFF_PP0_/D
   [INFO RSZ-0043] Swapped pins on 25 instances.
   kit ECO round 4: setup_slow -0.241 ...

Read again after the repair in a scratch session, the worst path had the same masters as before it,
but the nets of the swapped pins had lost about half their capacitance: the repair estimates a changed
net from the placement, and a short net's placement estimate leaves out most of what the extraction
finds. One stage of the path, estimate against the extraction of round 4::

   0.005    0.037    0.062    4.802 v _30735_/Y (sg13g2_inv_2)      estimate after the swaps
   0.010    0.046    0.075    4.843 v _30735_/Y (sg13g2_inv_2)      extraction

With ``-skip_pin_swap`` the same repair resized four cells and stayed at -0.319 ns, so sizing had
nothing left on that path. The path is 7.6 ns of logic from a launch clock at 4.184 ns to a capture
clock at 3.624 ns (early, with derates), and the tree divides at its root, so the common path pessimism
gives back only 0.047 ns. The stage's registers could take no later clock, because their outputs
failed too, by 0.06 to 0.11 ns into stage 9's ``offset_held``, whose own outputs have 1.8 to 2.2 ns of
slack. The old lag gave a register a step only when its outputs had 0.2 ns to spare, so neither stage
moved.

The fix
-------

``flow/kit_lag.tcl`` gives, from round 2 and in up to eight passes a round, one drive-4 buffer step
(about 0.13 ns at the slow corner) to every register below the setup margin whose outputs keep more
slack than its data input, by the step and 0.01 ns. A data input may end a step at -0.1 ns of hold,
which the hold repair after the steps restores. Stage 9's registers take their steps first, and
stage 8's follow as their outputs gain slack. The setup repair no longer swaps pins. The frozen ECO
keeps ``flow/capture_lag.tcl``, so the frozen databases do not change.

Trials on round 3's database of run R, judged on the estimate after the repairs, one session each,
all but the first without pin swaps:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock nets stepped
     - Setup after (ns)
   * - round 4 as in run R (pin swaps)
     - 0 (setup met by estimate)
     - +0.051 (extracted: -0.241)
   * - no pin swaps, run R's lag
     - 12
     - -0.319
   * - steps while the outputs lead by 1.5 steps, hold room 0.2 ns after a step
     - 10
     - -0.301
   * - the same, hold room 0.1 ns
     - 29
     - -0.200
   * - the same, hold room 0.0 ns
     - 52
     - -0.080
   * - the same, hold room -0.05 ns
     - 54
     - -0.080
   * - steps while the outputs lead by a step and 0.01 ns, hold room -0.1 ns
     - 70
     - +0.004, hold +0.061 ns after the repair

Results
-------

Run S was ``make kit-eco THREADS=8`` of ``2ca0e5e`` in a checkout whose ``build/`` was a copy of run
R's, so that only the kit ECO's stages ran (05:02 to 06:17). The partition's ECO never reaches the
steps, since its round 2 starts at +0.571 ns, and it wrote the same DEF as run R (same MD5). The top's
rounds, against run R's:

.. list-table::
   :header-rows: 1

   * - Round
     - Run R setup / fast hold (ns)
     - Run S setup / fast hold (ns)
     - Run S clock nets stepped
   * - 1
     - -0.284 / +0.044
     - -0.256 / -0.008
     - none (round 1 takes no steps)
   * - 2
     - -0.274 / +0.053
     - -0.043 / +0.014
     - 93 in eight passes
   * - 3
     - -0.319 / +0.059
     - +0.026 / +0.054
     - 1
   * - 4
     - -0.241 / +0.061
     - +0.026 / +0.060
     - 0
   * - kept
     - round 4
     - round 3, 46,439 cells, no banned instance, no electrical miss
     - 94 in all

Round 2's steps, judged by the estimate of each pass::

   clock balance pass 1: 18 clock nets given a step of delay, setup -0.468
   clock balance pass 4: 15 clock nets given a step of delay, setup -0.237
   clock balance pass 8: 3 clock nets given a step of delay, setup -0.097
   kit ECO round 2: setup_slow -0.043 hold_slow 0.138 ... hold_fast 0.014 ...

The extraction read 0.054 ns better than the last pass's estimate. The placement estimate reads a long
net higher than the extraction does (the clamp's select net after its first buffer, 0.234 pF estimated
and 0.210 pF extracted), and the steps' new clock nets are estimated that way.

``make eco-targets``: no banned instance, outline, macros, pins and partition view unchanged, 33,498
of 33,567 unbanned standard cells unchanged at the top (99.79%) and 17,187 of 17,187 at the partition. ``make flat-timing-eco``: ``func`` setup +0.026 / +1.581 / +1.992 ns,
hold +0.063 / +0.048 / +0.026 ns at the slow, typical and fast corners.

Sign-off of every configuration
-------------------------------

Run R's sign-off of the partitions judged GDS files that run Q had streamed. Run R streamed the
partition's GDS again, from the same database, and the GDS file differs, so the frozen top's first run
in run S stopped its ``lvs`` at the partition::

   ERROR lvs          11 of 12 items passed, 874 s
           error inside/hist_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Run S therefore ran all four configurations again, each partition before its top, on run S's build.
The kit ECO's make target streamed the partition's ECO GDS again at its end, after the partition's
ECO had already signed off once (SIGNOFF PASS, 30 checks), so that run was repeated on the new file
before the top's ECO ran. The top's runs leave out the kit's extra DRC rules (``extra_rules =
false``), as a release run does over 10,000 cells: in the frozen top's first run the extra decks held
36 GB together and had not ended after 30 minutes, and they were stopped. The partitions' runs keep
the extra rules.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - IR drop
   * - ``hist_channel``
     - SIGNOFF PASS, 29 checks
     - +0.657 / +1.643 / +1.926
     - +0.046 / +0.050 / +0.041
     - 0.136%
   * - ``wadi_hist``
     - SIGNOFF PASS, 30 checks
     - +0.055 / +1.119 / +1.676
     - +0.181 / +0.112 / +0.061
     - 0.159%
   * - ``hist_channel_eco``
     - SIGNOFF PASS, 30 checks
     - +0.606 / +1.649 / +2.132
     - +0.063 / +0.050 / +0.035
     - 0.136%
   * - ``wadi_hist_eco``
     - SIGNOFF PASS, 31 checks
     - +0.026 / +1.612 / +2.007
     - +0.180 / +0.110 / +0.054
     - 0.160%

Own checks of run S: ``fourstate``, ``scan-shift``, ``scan-shift-eco``, ``flat-timing`` (``func`` slow
+0.055 ns, fast hold +0.018 ns), ``flat-timing-eco``, ``check-floorplan``, ``eco-targets`` and each
``-bad`` run passed. ``make targets`` failed on one arrival, as in run R::

   FAIL port_arrival_u_channel0: port registers' mean +0.134 ns from the top's, allowance 0.1 ns

``make targets-eco``, run for the first time since the repairs at the ports, failed on four::

   FAIL arrival_u_channel0: mean +0.124 ns from the top's, allowance 0.1 ns
   FAIL port_arrival_u_channel0: port registers' mean +0.184 ns from the top's, allowance 0.1 ns
   FAIL port_arrival_u_channel1: port registers' mean +0.122 ns from the top's, allowance 0.1 ns
   FAIL port_arrival_u_channel3: port registers' mean +0.113 ns from the top's, allowance 0.1 ns

On the updated kit the partitions' clk pins arrive 0.07 to 0.11 ns later than on the frozen design
(2.206 to 2.324 ns), and the partition's own tree grows from 1.657 to 1.714 ns, while the mean of the
top's registers moves only 0.083 ns (3.832 to 3.915 ns). The kit ECO does not rebalance the
partitions' clock pins. Both misses stand in ``signoff/pending``.

What was not run
----------------

- ``make signoff`` from a clean checkout at this commit, and ``make release``.
- The kit's extra DRC rules at the top (above).
- A mend of the two clock arrival misses: the frozen one changes the frozen top and every database
  after it, and the ECO's needs a step on the partitions' clock pins that the kit ECO does not make.
