Release 1.0
===========

Release 1.0 holds both revisions. The base revision is signed off. The ECO
revision goes out from its best routed database with two listed misses and
is not signed off. Both
release runs were made from the working copy at 4619a92, with the build
folder of the tenth build, whose base database is the ninth build's (run
record "Tenth build: the ECO routed and judged"). The tagged commit adds
only records, documents and the script of the ECO picture after 4619a92,
none of which the sign-off reads.

.. code-block:: text

   signoff run signoff/fpa.toml --release -j 5 --out build/signoff/release_fpa
   signoff run signoff/fpa_eco.toml --release -j 9 --out build/signoff/release_eco

The two ran side by side. The lock was compared in both.

Base
----

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 765 s
   PASS  slack        36 of 36 items passed, 1483 s
   PASS  clocks       10 of 10 items passed, 2708 s
   PASS  drc          3 of 3 items passed, 3566 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS fpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures repeat the ninth build's sign-off: setup +5.6 ps at SS, hold
+2.9 ps at FF, 117.8 mW.

ECO
---

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 423 s
   PASS  frozen       10 of 10 items passed, 803 s
   PASS  lvs          7 of 7 items passed, 1038 s
   FAIL  electrical   11 of 13 items passed, 1109 s
           fail slew/func/SS: 77 pins over; worst eco_cell_263/A1 0.4142 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 1116 s
           fail setup/func/SS: -0.28058 ns (at least 0), allocator.mr_coverage[31]$_DFF_P_/QN
           to allocator.fl_changed[1]$_DFF_P_/D; 306 of 28909 endpoints miss, by 9.495 ns in all
   PASS  drc          3 of 3 items passed, 2258 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF FAIL fpa_eco (not signed off): 28 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults

With ``--release`` a pending row does not turn a failure into an open item,
so the ECO's run ends in FAIL on exactly the two rows of signoff/pending,
with the figures that the tenth build's run gave. Every other check passed,
among them equivalence with the patched RTL, the frozen table, DRC (on 83 of
the die's 414 windows, as the tool samples them), LVS and the record. The
ECO revision is not signed off; the run record "Functional ECO: dropping
unchanged index-map writes" gives the causes and the next steps.

The tag ``v1.0`` is an annotated tag on the commit that adds this record.
