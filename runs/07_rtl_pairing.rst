Register pairing of the top's rtl check
=======================================

The top's sign-off run of 07:10 failed ``rtl``: 1,713 registers were not paired between the final netlist
and the RTL. To find the cause in minutes rather than a whole top flow, ``signoff run --only rtl`` was run
on the top's floorplan database (``build/wadi_hist/2_floorplan.odb``, scan flops swapped in), from a
configuration that differs from ``signoff/wadi_hist.toml`` only in ``files.odb``. These runs are trials in
scratch copies; they decided the synthesis change of commit ``2a28fa9``.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - rtl items passed
     - Registers without a partner (RTL / netlist)
     - Next states that differ
     - Time
   * - as committed in ``33c9f50``
     - 3 of 6
     - 146 / 157
     - 3,261 of 5,665; 746 resets; 50 of 1,452 macro inputs
     - 181 s
   * - ``-nofsm`` on the coarse step
     - 5 of 6
     - 0 / 17
     - 17 of 5,798
     - 86 s
   * - every register split into kept single-bit flops
     - 5 of 6
     - 0 / 17
     - 17 of 5,793
     - 79 s
   * - both, and ``-nordff`` (commit ``2a28fa9``)
     - 6 of 6 (PASS)
     - 0 / 0
     - 0
     - 26 s

Causes, from the synthesis logs and the check's ``points.txt``:

- Yosys recoded four state registers one-hot (``u_packet_encoder.length``, ``u_packet_decoder.length`` and
  ``state``, ``u_request_handler.state``). Their flops kept the RTL's names with other bits and meanings,
  so they were not paired, and every register behind them in the host path (the register file's
  ``alpha``, ``beta``, ``cfg_addr``, ``detect_threshold`` and the rest) could not be compared.
- Width reduction folded bits of a multi-bit register that carry the same value into one flop, although
  the flops had the keep attribute: the eleven reset copies ``reset_copy_q`` of the top became one flop
  that drove every reset, and ``channel_shot`` lost three of four. The 746 differing resets were the
  registers reset from the lost copies. In the partition the same step folded ``copy_valid``,
  ``copy_strobe``, ``copy_window_on`` and the six ``group_*`` copies of the front end, which the RTL
  writes to hold the fanout.
- The reciprocal's table lookup became a ROM, and its address register ``fraction_held`` (5 bits) was
  moved into the read port as ``u_reciprocal.entry`` (17 bits).

The flow now splits every register into single-bit flops right after elaboration and keeps them, and runs
the coarse step with ``-nofsm -nordff`` (``flow/synth.tcl``, section COARSE SYNTHESIS). The partition flow
of 16:37 on that synthesis closed at +0.682 ns setup and +0.058 ns hold in the flow's extracted timing,
against +0.749 and +0.058 before, but its sign-off failed ``structure``: kept flops now read the nine
upper bits of ``cfg_wdata``, whose register bits drive nothing, so the listed unread inputs matched no
finding. Flops that drive nothing are now taken out after the fine step, and the keep attribute is set
again on the rest. With that, the partition has 3,122 flops (3,106 before the change) and 18,365 logic
cells (18,217), and the top 5,781 flops (5,838) and 26,762 logic cells (27,066); no flop is left
without an RTL name, and the rtl check on the top's floorplan database passed again (6 of 6, 22 s).
