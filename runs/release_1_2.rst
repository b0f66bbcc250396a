Release 1.2
===========

Release 1.2 ships both revisions signed off. The tag stands on e3ce6ec,
which is the tree that the twelfth build's ``make signoff`` judged (bd0a07c)
with the runs/signoff.csv that its ``--record`` wrote. Both release runs ran
on that build's folder (run record "Functional ECO: a flag for each pixel").
The base's release run started at 148716a while the ECO was being built;
the clone moved to abdfe4a and 4e127c6 during it, and those commits change
only the ECO's stage script, which the base's sign-off does not read. The
ECO's release run ran at e3ce6ec.

.. code-block:: text

   $ signoff run signoff/fpa.toml --release -j 3 --out build/signoff/release_fpa
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 860 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS fpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   $ signoff run signoff/fpa_eco.toml --release -j 10 --out build/signoff/release_eco
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  frozen       10 of 10 items passed, 315 s
   PASS  electrical   13 of 13 items passed, 386 s
   PASS  slack        36 of 36 items passed, 391 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS fpa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Revision
     - Release 1.1
     - Release 1.2
   * - Base
     - SIGNOFF PASS fpa, 29 passed
     - SIGNOFF PASS fpa, 29 passed, the same figures
   * - ECO
     - SIGNOFF FAIL, slack alone (-46.9 ps, 30 endpoints)
     - SIGNOFF PASS fpa_eco, 30 passed

The make signoff that built the ECO ran every own check of both revisions
with its fault, 26 steps, and none failed. signoff/pending is empty.
