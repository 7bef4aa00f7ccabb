Repeatability of the tree stage's mirroring
===========================================

Run J's partition differs from run I's from ``5_cts.odb`` on, first at ``optimize_mirroring`` after the
hold repair (``DPL-0020``: 10,348 instances mirrored in run J, 10,347 in run I), although both started
from the same ``4_place.odb`` (design review, row F19). On 2026-12-24 from 20:35 to 21:05 we repeated
the partition's tree stage (``flow/cts.tcl``, about 50 s a run) from run J's ``4_place.odb`` in three
scratch checkouts of ``81334ae``. A copy of the script, kept out of the tree, also wrote every
instance's name, master, location and orientation before the last detailed placement, before the
mirroring and after it.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads
     - Mirrored 10,348 (run J)
     - Mirrored 10,347 (run I)
   * - alone, and two or three side by side, with and without address randomization
     - 8
     - 15
     - 15
   * - alone, and two side by side
     - 1
     - 9
     - 0
   * - two side by side, ``MALLOC_ARENA_MAX=1``
     - 8
     - 8
     - 0

- Every run's placement before the mirroring was the same, instance for instance (one digest of the
  listing in all runs). The last detailed placement repeats, and only the mirroring differs.
- At eight threads the outcome varies from one run to the next in the same folder, also with one run
  alone on the machine, so the machine's load is not the cause.
- At one thread, and at eight threads with glibc held to one memory arena, every run gave run J's
  result, and at eight threads with one arena every ``5_cts.odb`` was byte-identical to run J's.

In OpenROAD's source the mirroring visits its candidates in an order that comes from a table keyed by
net object. The
relative addresses of those objects depend on which thread's memory arena allocated them during the
multithreaded steps before it, so the order, and the one instance decided differently, change between
runs. That explanation fits every run above. It was not traced inside the tool.

What follows
------------

Setting ``MALLOC_ARENA_MAX=1`` for every OpenROAD step of the Makefile should make the flow repeat at
eight threads. It was tried on the partition's tree stage alone. It is not in the flow, since run J's
databases, which ship, were built without it, and a whole ``make signoff`` with it has not been run.

Correction
----------

The runs above all used the copy of ``flow/cts.tcl`` that lists the instances. Later repeats with the
flow's own script (record *Run K: one malloc arena, and the tree stage's mirroring in other
environments*) varied at eight threads with one arena too, and at one thread gave 10,347 or 10,348
according to the environment. One arena is therefore no cure, and it stays out of the flow.
