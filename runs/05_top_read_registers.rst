Track memory read registers
===========================

The top's only routed run before this one (04:19) left three ``A_DOUT`` pins of the track memories at 70 to
80 fF against the 64 fF limit. In the routed database, each of the 256 ``A_DOUT`` nets drove a
repair buffer 200 to 280 um away, in the direction of the read register, and the register itself sat
further off among its loads. The floorplan means the read registers to line the space below the
memories.

A step was added to global placement (``flow/global_place.tcl``, section MEMORY READ REGISTERS). It takes
out the buffers that timing-driven placement left on the memories' output nets, then places each read
register right below its pin, for detailed placement to legalize.

Runs of 05:52 and 06:01
-----------------------

The first version took the buffers out with ``remove_buffers`` and a list of names. In a trial on the
placed database of 03:59 it reported 162, 231 and 253 buffers removed in its three rounds. In the run
started at 05:52 (``make final-wadi_hist``) it reported 16,819 in the first round, about every buffer of
the top. Since ``remove_buffers`` strips every buffer when a name does not match, that run was stopped,
and each buffer is now taken out in the database instead: its loads move to its input net, and the buffer and
its output net are deleted. On the routed database of 04:19 this removed 699 buffers, some in chains of
several, and placed all 256 read registers, each then the only load of its pin.

The run of 06:01 with the database method removed 206 buffers and gave the same placement as the run of
05:52 to the last figure (39,086 cells, WNS -0.693 ns, TNS -10.314 ns, -1.415 ns at the global-route
estimate), so the count of 05:52 was larger than what the command removed. The miss was not the read
registers'. Every violating endpoint was in stage 9 of the filter (``offset_held``) or behind its
selects (``table_write_data[81:83]``), on a path of about 45 cells from ``s7_hit``: the rate clamp, the
shifts, the three-input sum and then the subtraction of the half gate width in series. The synthesis of
commit ``ce38c45`` mapped that stage about 0.4 ns slower than the one of 04:01. Commit ``ab1eaf2`` forms
the range less the half width in stage 8, so that stage 9 forms both sums side by side.
