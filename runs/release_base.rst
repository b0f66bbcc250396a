Release run of the base revision
================================

``signoff run signoff/fpa.toml --release -j 6`` ran from the project's
working copy (commit bd820a5 with runs/signoff.csv as committed in faffa63;
the flow files are those of 288297e) on the ninth build's final database,
with the locked limits beside the project, in 2,600 s. Its first 32 minutes
ran beside the ECO stage's routing (run record "Ninth build:
one make signoff from a clean checkout").

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 831 s
   PASS  power        3 of 3 items passed, 1075 s
   PASS  ir           2 of 2 items passed, 1527 s
   PASS  gatesim      24 of 24 items passed, 1852 s
   PASS  clocks       10 of 10 items passed, 2004 s
   PASS  routing      6 of 6 items passed, 2120 s
   PASS  drc          3 of 3 items passed, 2496 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 83 of the die's 414 windows; --seed draws others
           note: 50360 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2591 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS fpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the ninth build's own sign-off, the release run adds the lock check
(the locked limits are beside the working copy, not beside the build's
clone) and the record check: every figure of runs/signoff.csv is met
within its bound. Every other check reads as in that run. The DRC deck runs
on a sample of the windows (83 of 414) and leaves out 16 rules that stock
blocks break too; that is the sign-off's own choice, stated in its notes.

The ECO configuration was not run with ``--release``: the ECO revision has
no routed database, so every layout check of it is open, and a release run
cannot pass with anything open. No release 1.0 and no tag were made: the
release is of both revisions, and the ECO revision is not built to layout.
