Partition sign-off
==================

``signoff run signoff/hist_channel.toml --record`` ran from 05:52 to 06:04 on the partition of the 05:48
flow run (RTL of commit ``ce38c45``), and gave SIGNOFF PASS: 28 checks passed, and frozen, rebuilt,
levels, goals, faults and record had nothing to judge. The record check wrote its 18 figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow / typical / fast (``func``)
     - +0.740 / +1.643 / +2.058 ns
   * - Hold slack, slow / typical / fast (``func``)
     - +0.224 / +0.141 / +0.063 ns
   * - Setup slack, slow (``shift``)
     - +16.420 ns
   * - Hold slack, fast (``shift``)
     - +0.063 ns
   * - Clock latency, skew, port skew, clock slew
     - 1.473 ns, 0.210 ns, 0.142 ns, 69 ps
   * - Static IR drop
     - 0.13% (1.56 mV)
   * - Power on the workload
     - 33.9 mW
   * - DRC, LVS
     - 0 violations, clean (memories are the kit's black boxes)
   * - Utilization (cells and macros over core)
     - 50.38%
   * - Cells
     - 18,212 logic cells after synthesis, 23,073 placed
   * - Coverage
     - 99.4% lines, 98.2% branches with both benches; 98.2% and 96.4% by the top's bench alone
   * - Mutants
     - 86.7% (control 90%); 80.0% by the top's bench alone

The two earlier runs failed. The run of 03:59 failed ``structure`` (ten unread inputs not listed),
``gatesim`` and ``record``. The run of 05:20, on the RTL before ``ce38c45``, failed ``gatesim`` in all 24
runs: the update pipeline's check fired at the first clock edge from a random start (review row F5),
and was stopped during ``drc``.

The ECO stage of 05:48 found two fanout misses in the flow's own count, which takes antenna diodes as
loads, and added two buffers; sign-off counts diodes as capacitance only and passed them before.
