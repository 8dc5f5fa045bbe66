release-1.4: a clean build of commit 11d99fe, stopped by sign-off's record rule
===============================================================================

Commit 11d99fe was cloned into an empty folder and built and judged by ``make signoff SIGNOFF_FLAGS="--release --record
-j 14"``. The build of the 1.2 layouts, the 1.3 ECO of both levels, the 1.4 ECO of the top and the hand-off views took
about 12 minutes, and the command ended with status 2 after 21 min 37 s.

Sign-off ran no check at either level:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with the rows of ``runs/signoff.csv`` and cannot write them, and the commit had no
rows for ``pme_part_1.4`` and ``pme_top_1.4``. The rows come from the working build's whole runs signoff-part-1.4 and
signoff-top-1.4 with ``--record``, committed before the next release run (release-1.4-2).

Every own check that ``make signoff`` runs after sign-off passed on this build, with the same lines as run release-1.4-2
gives. The streams equal the working build's byte for byte:

.. code-block:: text

   9c88512f6f8bd5f7ff264ec56e950350b056d98a3fdcff7768e1509c842cb1be  build/eco/pme_part/final.gds
   ba2829b74dd475e3104859017b9b7096f2ad605e90baeffd6fd91a785a7643e1  build/eco/pme_top/final.gds
   f8fe6ef7d150c8df8cd0598fac92722839be519d454b737f66f2f975788a28e3  build/eco-1.4/pme_top/final.gds

Commit 11d99fe had a second fault, which an ``--only`` run on the working build found while this run went on: the
modes of ``signoff/pme_top_1.4.toml`` still named ``constraints/pme_top_eco.sdc``, so sign-off's slack check timed the
core clock to ``reg_rdata`` with the crossing bound of one core period (-1.866 ns at SS in ``bist``, 32 endpoints).
Commit fd18e31 names ``constraints/pme_top_1.4.sdc`` in every mode.
