Release runs on run J's build
=============================

Release 1.0 is cut from run J's databases (record *Run J: both levels and both kit-update ECOs from one
clean checkout*). We ran ``signoff run --release`` on the four configurations on 2026-12-24, on a checkout
of ``81334ae`` whose design, bench, constraint, flow and configuration files equal those of ``0298aed``,
the commit that run J built. Only ``signoff/pending`` differs. Each run wrote to a folder of its own under
``build/signoff_rel/`` at seven cores, the two partition runs side by side from 19:51 to 20:01 and the
two top runs side by side from 20:01 to 20:19.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Failed
   * - ``hist_channel``
     - SIGNOFF FAIL, 29 checks passed
     - ``mutants``: ``fail all: 80 % (at least 85), 24 of 30 caught``
   * - ``hist_channel_eco``
     - SIGNOFF FAIL, 30 checks passed
     - ``mutants``, the same count
   * - ``wadi_hist``
     - SIGNOFF FAIL, 30 checks passed
     - ``levels``: ``fail hist_channel: .../signoff_rel/hist_channel/report.json says FAIL``
   * - ``wadi_hist_eco``
     - SIGNOFF PASS, 32 checks passed
     -

The partition's survivors are 2, 5, 7, 10, 13 and 24, as in record *Partition mutants by the top's bench
alone*. Both tops catch 28 of 30 mutants and 17 of 20 in control logic by their own bench (bars 26 and
14). At a release the kit's extra DRC rules are left out for a design of over 10,000 cells, so ``drc``
ran 590 rules here against 862 in run J's sign-off runs, which include them. No run found a marker.

``wadi_hist`` finds the partition's run under ``build/signoff_rel/``, beside its own, and that run failed.
``wadi_hist_eco`` names the partition's report in its ``[[macro]]`` table
(``build/signoff/hist_channel_eco/report.json``), which is run J's sign-off of the partition ECO and
says PASS. Its ``levels`` therefore passes on the partition's sign-off and not on the partition's release
run, which fails ``mutants``. The top ECO's PASS covers the top's own checks at the release bars, and the
partition ECO below it misses the release's mutant bar.

The open item in signoff/pending
--------------------------------

A row ``hist_channel*:mutants:all`` cannot stand in ``signoff/pending``. Every ordinary run counts the
partition bench, reaches 26 of 30, and then fails the row itself. Run on 19:35 to 19:40 with
``--only mutants``:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 283 s
           fail pending/all: nothing fails under the pending row hist_channel*:mutants:all: remove the row

The miss therefore stands under a project key, ``release-mutants``, with its figure and cause. The same
``--only mutants`` run with that row (19:41 to 19:46) passed. A release run still fails ``mutants`` on
both partition configurations, as above.

Decision
--------

The partition's release count stays at 24 of 30 after four attempts (record *Partition mutants by the
top's bench alone*), and the six survivors change nothing at the top's ports. Release 1.0 goes on from
run J's ECO databases with that item open. The design and the draw are unchanged.

Not run
-------

No ``make signoff`` was run on the release commit. Its design, bench, constraint, flow and configuration
files equal those of ``0298aed``, so run J stands for it, and the release runs above read run J's build.
