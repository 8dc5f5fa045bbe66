signoff-top-01: timing group of the top
=======================================

``signoff run signoff/pme_top.toml --only timing`` (4 cores, 29 minutes) on top-02 with the part-03 views, RTL of commit
094e87a. The partitions are timed by their Liberty views, so paths inside them are not part of these figures; the
project's flat timing check covers them (``make check-flat-timing``: +4.9 ps setup at SS, +4.0 ps hold at FF).

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  clocks       33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   figures: period_ns=0.909 setup_slack_ns=0.012402 hold_slack_ns=0.006009 timed_endpoints=33553 exceptions=11

Every mode (``func``, ``shift``, ``bist``) meets setup and hold at SS, TT and FF with the specification's budgets at the
ports. Not run in this group: the function, logic, layout and deck checks of the top, which wait for its whole run.
