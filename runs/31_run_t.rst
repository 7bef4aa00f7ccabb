Run T: partition clock pins set by both ECOs
============================================

Runs R and S left the project's own check of the partitions' clock arrival failing at both levels
(record 30). On run R's frozen top ``u_channel0``'s port registers took the clock 0.134 ns after the
top's register mean, and on run S's kit ECO the port registers of ``u_channel0``, ``u_channel1`` and
``u_channel3`` took it 0.184, 0.122 and 0.113 ns after, against 0.1 ns. Run T is ``make signoff`` of
``47de44b``, which sets the pins in both ECOs, from a clean checkout, followed by ``make release``.

Cause
-----

The frozen ECO aims each partition clk pin midway between the partition's register mean and its port
registers' mean, read against the top's mean, and adds buffers in front of a pin that is early. It
judged those buffers on estimated wires and did nothing for a pin that was late. In run R's round 2
the buffers of ``u_channel0`` read 0.004 ns late by estimate and 0.126 ns late once extracted, and
round 3 left the pin there::

   u_channel0: with sg13g2_buf_4 the clk pin would be -0.004 ns early
   u_channel0: clk pin -0.126 ns early after round 2
   u_channel0: clk pin -0.125 ns early after round 3

The kit ECO did not look at the pins at all. On the updated kit the pins took the clock 0.07 to
0.11 ns later and the partition's own tree grew by 0.057 ns, while the top's register mean moved
0.083 ns, so every copy ended late.

Fix
---

``flow/clock_pins.tcl`` now holds the pin procedures for both ECOs. A pin more than 30 ps late gets
a stronger or weaker master on one of its pin buffers. On the buffer that drives the pin (0.15 pF)
drive 8 in place of drive 4 takes off about 0.14 ns, partly through the faster edge at the
partition's tree, and a buffer further up moves the pin by about 20 ps. A step is kept only if it
leaves the pin nearer its aim. A pin more than 60 ps off its aim asks for another round and counts
as a miss in the choice of round. The frozen ECO keeps its rule for early pins, so its first two
rounds are those of run R. The kit ECO sets the pins in every round against its own partition views
(``7_abstract``), after the banned cells are replaced and before the repairs.

Before the run the procedure was tried in a scratch session on run S's databases, judged on
estimates only: the frozen top's ``u_channel0`` went from 0.125 ns late to 0.021 ns early with its
last buffer at drive 8. A probe of both ECOs on a copy of run S's build, at six threads, then gave
the same rounds as run T below.

Run T
-----

``make signoff THREADS=8`` of ``47de44b`` ran from 09:29 to 12:13 in a clean checkout whose ``build/``
was an empty folder under ``/var/cache``. The partition's databases are the same files as run S's up
to the kit ECO's DEF (same MD5), and so is the top's detailed route. The top's frozen ECO repeated run
R's rounds 1 and 2 and set the late pin in round 3::

   u_channel0: with clkbuf_pin_2_130062 as sg13g2_buf_8 the clk pin would be 0.020 ns early
   partition clock pins: 0 buffers added, 1 buffers resized
   ECO round 3 after: setup 0.05482814357715423 hold 0.059948159244622 electrical 0, ...
   u_channel0: clk pin 0.020 ns early after round 3

The top's kit ECO read the pins on the updated kit at 0.051, 0.136, 0.057 and 0.114 ns late (round 0's
extraction, ``u_channel0`` to ``u_channel3``). Round 1 added two buffers and changed four masters,
round 2 added one buffer:

.. list-table::
   :header-rows: 1

   * - Round
     - Run S setup / fast hold (ns)
     - Run T setup / fast hold (ns)
     - Run T pins after the round, early (ns)
   * - 1
     - -0.256 / -0.008
     - -0.260 / -0.008
     - +0.083, +0.022, -0.058, +0.020
   * - 2
     - -0.043 / +0.014
     - -0.055 / +0.022
     - -0.008, +0.028, -0.055, +0.026
   * - 3
     - +0.026 / +0.054
     - +0.032 / +0.054
     - -0.010, +0.029, -0.054, +0.026
   * - 4
     - +0.026 / +0.060
     - +0.032 / +0.061
     - unchanged
   * - kept
     - round 3
     - round 3, 46,410 standard cells, no banned instance, no electrical miss
     -

Clock arrival
-------------

``make targets`` and ``make targets-eco`` read the flat timing at the slow corner in ``func``. Means
against the top's register mean, for ``u_channel0`` to ``u_channel3``:

.. list-table::
   :header-rows: 1

   * - Database
     - Registers' mean (ns)
     - Port registers' mean (ns)
   * - run R, frozen
     - +0.082, +0.007, -0.067, -0.029
     - +0.134, +0.058, -0.015, +0.023
   * - run T, frozen
     - -0.063, +0.007, -0.067, -0.029
     - -0.012, +0.058, -0.015, +0.023
   * - run S, kit ECO
     - +0.124, +0.062, +0.005, +0.053
     - +0.184, +0.122, +0.065, +0.113
   * - run T, kit ECO
     - -0.036, -0.083, +0.002, -0.079
     - +0.021, -0.025, +0.062, -0.020

Sign-off
--------

Each configuration ran once, each partition before its top, with ``signoff/pending`` empty:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - IR drop
   * - ``hist_channel``
     - SIGNOFF PASS, 29 checks (09:54)
     - +0.657 / +1.643 / +1.926
     - +0.046 / +0.050 / +0.041
     - 0.136%
   * - ``hist_channel_eco``
     - SIGNOFF PASS, 30 checks (10:20)
     - +0.606 / +1.649 / +2.132
     - +0.063 / +0.050 / +0.035
     - 0.136%
   * - ``wadi_hist``
     - SIGNOFF PASS, 30 checks (10:57)
     - +0.055 / +1.119 / +1.676
     - +0.181 / +0.112 / +0.061
     - 0.159%
   * - ``wadi_hist_eco``
     - SIGNOFF PASS, 31 checks (11:51)
     - +0.032 / +1.613 / +2.008
     - +0.172 / +0.106 / +0.054
     - 0.161%

The frozen top's slack figures are those of run R to the picosecond, since round 3 ends with the same
worst paths, and its power reads 165.93 mW against 165.92 mW. The top's benches took 47 s in each top
run, which ``bench`` notes as over 40 s.

Own checks
----------

Every own check of ``make signoff`` passed, each ``-bad`` run failing as it should: ``fourstate``,
``scan-shift`` and ``scan-shift-eco``, ``flat-timing`` and ``flat-timing-eco``, ``targets`` (12 of 12)
and ``targets-eco`` (11 of 11), ``check-floorplan``, ``kit-update-bad``, ``kit-groups-bad`` and
``eco-targets`` (100.00% and 99.79% of unbanned standard cells unchanged, 33,495 of 33,567 at the top).
Flat timing in ``func``, slow / typical / fast:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup (ns)
     - Hold (ns)
   * - frozen, run S
     - +0.055 / +1.115 / +1.678
     - +0.047 / +0.047 / +0.018
   * - frozen, run T
     - +0.055 / +1.130 / +1.686
     - +0.047 / +0.047 / +0.037
   * - kit ECO, run S
     - +0.026 / +1.581 / +1.992
     - +0.063 / +0.048 / +0.026
   * - kit ECO, run T
     - +0.032 / +1.624 / +2.013
     - +0.063 / +0.048 / +0.015

Release
-------

``make release`` ran on run T's build from 12:13 to 12:45, in run T's checkout, and passed on all
four configurations. The release runs leave out the kit's extra DRC rules at both levels, as
``signoff`` does for a release over 10,000 cells; the partitions' runs of ``make signoff`` ran them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release verdict
   * - ``hist_channel``
     - SIGNOFF PASS, 30 checks (12:23)
   * - ``hist_channel_eco``
     - SIGNOFF PASS, 31 checks (12:22)
   * - ``wadi_hist``
     - SIGNOFF PASS, 31 checks (12:44), ``levels`` on the partition's release run, ``drc`` in 886 s
   * - ``wadi_hist_eco``
     - SIGNOFF PASS, 32 checks (12:45), ``levels`` on the partition ECO's release run, ``drc`` in 998 s

What was not run
----------------

- The kit's extra DRC rules at the tops, in every run, and at the partitions in the release runs.
- No second build of run T compared stage digests. The partition's files were compared with run S's
  build by MD5 (global route, detailed route, frozen DEF and kit ECO DEF the same; the GDS files
  differ, as every stream does); the top's detailed route was the same file as well.
- The pin procedure judges each step on estimated wires. In round 1 of the top's kit ECO
  ``u_channel0`` read 0.013 ns early by estimate and 0.083 ns early once extracted, so round 2 set it
  again; a pin can need a round more than the timing does.
