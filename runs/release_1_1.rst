Release 1.1
===========

Release 1.1 ships the base revision signed off and the ECO revision with one
listed miss, setup at SS. Both release runs ran from the repository at
6d32590, whose signoff/pending and runs/signoff.csv come from the eleventh
build, on that build's folder (run record "Eleventh build: both revisions
from an empty build folder"). While they ran, 1567ecc added records and
documents that sign-off does not read, and the tagged commit adds only
records and documents after that.

.. code-block:: text

   $ signoff run signoff/fpa.toml --release -j 8 --out build/signoff/release_fpa
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 454 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS fpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   $ signoff run signoff/fpa_eco.toml --release -j 6 --out build/signoff/release_eco
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  frozen       10 of 10 items passed, 402 s
   PASS  electrical   13 of 13 items passed, 469 s
   FAIL  slack        35 of 36 items passed, 474 s
           fail setup/func/SS: -0.046876 ns (at least 0), writeback_buffer.forward_slot0[10]$_DFF_P_/QN to
             allocator.fl_changed[0]$_DFF_P_/D; 30 of 28909 endpoints miss, by 0.3966 ns in all [open: ...]
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF FAIL fpa_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults

At a release a pending row does not open a check, so the ECO's setup miss
fails it; every other check of the ECO passed, among them the lock, the
equivalence with the patched RTL, the frozen items, electrical (no pin over
a limit), DRC, LVS, goals (298 of 300 instances) and the record of its 36
figures.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release 1.0
     - Release 1.1
   * - Base
     - SIGNOFF PASS fpa, 29 passed
     - SIGNOFF PASS fpa, 29 passed, the same figures
   * - ECO
     - SIGNOFF FAIL, slack (-280.6 ps, 306 endpoints) and electrical (77 pins)
     - SIGNOFF FAIL, slack alone (-46.9 ps, 30 endpoints)

The ECO revision is not signed off. Its miss has had three well-founded
attempts, so it stays in signoff/pending with its best figure and cause, and
the hand-off of the ECO's GDS, netlist, views and sign-off reports goes on
from the eleventh build's database, as the requirements allow.
