Run K: one malloc arena, and the tree stage's mirroring in other environments
==============================================================================

Record *Repeatability of the tree stage's mirroring* found that the partition's tree stage, repeated from
run J's placement, mirrored 10,348 or 10,347 instances at eight threads, and 10,348 every time at one
thread or with glibc held to one memory arena. Run K tested whether one arena makes a whole build
repeat run J. It does not, and the repeats below show why.

Run K
-----

Run K ran on 2026-12-24 from 21:16, ``MALLOC_ARENA_MAX=1 make signoff THREADS=8`` from a clean checkout of
``0ff109c`` with an empty ``build/``, on a machine restarted at 21:13 with a 32 GB swap file added at
21:33. A CI run shared the machine from 21:16 to 21:31. The design, bench, constraint, flow and
configuration files of ``0ff109c`` equal those of ``0298aed``, which run J built.

The partition's tree stage inserted 576 hold buffers, as in runs I and J, and then mirrored 10,347
instances (``DPL-0020``), as in run I and unlike run J. From there run K's databases are its own.

Run K reached the partition's sign-off at 23:16 and was stopped at 00:35, before the top's frozen
stages ended, since at its pace the rest would have run past the time available:

* ``hist_channel``: SIGNOFF PASS, 29 checks. ``func`` setup +0.329 / +1.651 / +1.922 ns and hold
  +0.049 / +0.049 / +0.052 ns at slow / typ / fast (run J: +0.359 / +1.631 / +1.928 and +0.049 /
  +0.074 / +0.063 ns); IR drop 0.127%, power 34.57 mW, 23,704 placed cells at 52.37%, mutants 86.7%
  and control 95%. ``--record`` wrote these into run K's own copy of ``runs/signoff.csv``; the committed
  file keeps run J's.
* The partition's kit-update ECO, round 1 (23:17 to 00:23): from setup +0.267 ns, hold +0.034 ns, two
  electrical misses and 6,140 banned instances to setup +0.298 ns, hold +0.051 ns at slow and +0.025 ns
  at fast, no banned instance, 6 / 5 / 5 electrical misses at slow / typ / fast, 12,723 nets rerouted, no
  router or antenna violation. Round 2 was running when the run was stopped.
* The top reached detailed routing at 23:21 and was still in it at 00:35.

So the partition signs off with the other mirroring outcome too. Whether the top and both ECOs do was
not seen.

Run K was slow. It reached the partition's verdict two hours after its start, where run J took 30
minutes (record *Run J: both levels and both kit-update ECOs from one clean checkout*). The partition's
detailed route alone took 78 minutes and the kit ECO's first round 66. One arena seems to slow the
multithreaded steps a great deal; this was not measured step by step, since run J's logs are no longer
on this machine.

Tree stage repeats
------------------

On 2026-12-24 from 21:57 to 22:07, while run K routed its partition at eight threads, we ran the
partition's tree stage (``flow/cts.tcl``) again from run K's ``4_place.odb`` in scratch checkouts, each
with its own ``build/`` holding only ``1_synth.v`` and ``4_place.odb``. The build shell's
environment held about 1,300 characters. Each line gives the count of
``DPL-0020`` and the digest of the ``5_cts.odb`` written. Two digests occurred: ``408432`` with 10,347
mirrored and ``61b8c9`` with 10,348.

.. list-table::
   :header-rows: 1

   * - Script
     - Threads, arenas
     - Environment
     - Runs: mirrored
   * - ``flow/cts.tcl``, run K under make
     - 8, one
     - make's, started from the build shell
     - 1: 10,347
   * - ``flow/cts.tcl``
     - 8, one
     - build shell
     - 2: 10,347 and 10,348
   * - ``flow/cts.tcl``
     - 8, one
     - build shell and a 3,000-character variable
     - 1: 10,347
   * - ``flow/cts.tcl``
     - 1
     - build shell (two checkouts)
     - 2: 10,347 both
   * - ``flow/cts.tcl``
     - 1
     - build shell and a 3,000-character variable
     - 1: 10,347
   * - ``flow/cts.tcl``
     - 1
     - ``env -i`` with only the tools' paths, the kit and ``HOME`` (three checkouts)
     - 3: 10,348 all
   * - the copy of record 23, which lists every instance before and after the mirroring
     - 1
     - build shell
     - 1: 10,348

Two more trials followed from 22:37 to 22:41. The tree stage with its ``optimize_mirroring`` line left
out (a scratch change) wrote the same ``5_cts.odb`` (``91df10``) in four runs at eight threads, two in
the build shell's environment and two in the bare one, alternately. In run K that step cut the
partition's wirelength from 1,533,297 to 1,510,810 um (``DPL-0021`` to ``DPL-0023``, 1.5%); without it
the stage's own estimate read setup +0.456 ns and hold +0.080 ns against +0.446 and +0.070 ns with it.
The placement stage (``flow/place.tcl``, which mirrors 9,634 instances) wrote run K's ``4_place.odb``
in both environments at eight threads.

Findings
--------

- With one arena at eight threads the count still varied from one run to the next (10,347 and 10,348 in
  the same folder and environment). One arena does not make the step repeat.
- At one thread every run repeated within its script and environment, but the outcome changed with the
  environment's contents and with the script: a bare environment gave 10,348, the build shell
  10,347, and record 23's listing copy, which only adds Tcl work before the step, 10,348.
- So the mirroring's result follows the heap layout that everything before it in the process leaves:
  the script's own work, the environment that Tcl copies in at start, and at eight threads the threads'
  timing. Record 23's runs all used the listing copy, which is why one arena looked like a cure there.
  Its explanation of the cause (candidates ordered by object address) fits these runs too. It was not
  traced inside the tool.
- No setting of the flow's own makes a rebuild on another machine or by another user repeat run J's tree
  stage. At one thread a rebuild repeats only in the same environment.
- Leaving ``optimize_mirroring`` out of the tree stage made that stage repeat in both environments in
  four runs, at 1.5% more wirelength in the partition. It is not in the flow: it changes the frozen
  scripts and every database after the placement, and needs a whole run, which was not made. The
  top's tree stage has the same step and was not repeated.
