Sign-off 4b
===========

A partial run of the sign-off command, ``signoff run signoff/cdfa.toml --only
sdc,goals,lock,size -j 4``, on the layout of route 3 with the configuration of commit
``c7c1001``, to judge the scan-port budgets that sign-off 4 had found missing in mode
func. It took 2 hours 18 minutes, almost all in the slow-corner audits of both modes,
and ended in ``SIGNOFF FAIL``, as a partial run with ``goals`` must.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   FAIL  sdc          21 of 22 items passed, 8257 s
           fail pending/*: nothing fails under the pending row cdfa:sdc:*: remove the row
   ERROR goals        0 of 7 items passed, 0 s
           error bench_lane_rate: this run measured no figure bench_lane_rate; ...

Every budget item passed in both modes at the three corners (``input_delay/func`` and
``output_delay/func`` among them), so the ``[[timing.port]]`` entries of the scan ports
serve. The one failure is the pending row, which the run found stale and which was taken
out for the closing run. ``goals`` erred because the run measured no bench or layout
figure, which a run without ``bench`` and the layout checks cannot.
