Run r11: CI on a clean clone
============================

``.ci/run`` ran on a clean clone of commit 5fc5a62 with an empty home, as CI
does, and passed in 38:53 (100:45 of CPU time).

The CI of commit ac21f5f had failed after 36 minutes. Its log showed
synthesis running a second time after the first had finished, and the global
placement stage failing right after its first step. Both come from the
flow's Makefile under a parallel make: ``make ci`` runs its two sides with
``-j``, the flow's synthesis rule names two targets for one recipe, so the
recipe ran twice, and the three placement steps of ``gplace`` were started
side by side. The flow's make now runs with ``-j1``.

.. list-table::
   :header-rows: 1

   * - Part
     - Before
     - r11
   * - synthesis (CI)
     - 10:27, and again for the second copy
     - about 6:30 with ``ABC_AREA = 1`` (5:46 plus 0:30 measured alone)
   * - bench, coverage, mutants
     - 244 s, 232 s, 794 s
     - 177 s, 185 s, 606 s
   * - early sign-off on the placed database
     - 15:29 (r06)
     - 18:15 (sdc 1,095 s)
   * - whole ``.ci/run``
     - failed at 36 min
     - 38:53, pass

The early sign-off is the longest part. Its constraint audit of the
``shift`` mode took 14.5 minutes on its own in a run on the r06 database
(the ``func`` audit 5 minutes, run beside it), and ``-j 6`` did not shorten
it. CI therefore stays near 40 minutes, about twice the 20 aimed at.
