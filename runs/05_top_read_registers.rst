Track memory read registers
===========================

The top's only routed run before this one (04:19) left three ``A_DOUT`` pins of the track memories at 70 to
80 fF against the 64 fF limit. We read the routed database: each of the 256 ``A_DOUT`` nets drove a
repair buffer 200 to 280 um away, in the direction of the read register, and the register itself sat
further off among its loads. The floorplan means the read registers to line the space below the
memories.

We added a step to global placement (``flow/global_place.tcl``, section MEMORY READ REGISTERS). It takes
out the buffers that timing-driven placement left on the memories' output nets, then places each read
register right below its pin, for detailed placement to legalize.

Failed run, 05:52
-----------------

The first version took the buffers out with ``remove_buffers`` and a list of names. In a trial on the
placed database of 03:59 it removed 646 buffers, as expected. In the run started at 05:52 (``make final-wadi_hist``)
it removed 16,819 buffers in the first round, every buffer of the top, since ``remove_buffers`` strips
all buffers when a name does not match. Placement then ended at WNS -0.693 ns, TNS -10.3 ns, and -1.415
ns at the global-route estimate, against -0.271 ns for the run of 04:01. We stopped the run during global
routing.

The step now takes each buffer out in the database: its loads move to its input net, and the buffer and
its output net are deleted. On the routed database of 04:19 it removed 699 buffers, some in chains of
several, and placed all 256 read registers, each then the only load of its pin.
