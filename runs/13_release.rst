==============================
Run 13: release sign-off
==============================

Run 13 applies the release bars to the layout of run 12. It ran in the same
clean checkout of commit 37959e7, after run 12 had written its figures to
``signoff.csv``:

.. code-block:: sh

   signoff run signoff/pianola_gse.toml --release --out build/signoff/release -j 8

Under ``--release`` an open item fails, and the record check compares every
recorded figure with run 12. Nothing was open, and all 23 recorded figures
matched.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 293 s
   PASS  mutants      2 of 2 items passed, 1538 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pianola_gse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole output is in ``reports/run13_release.txt``. The mutant check gave
the same four survivors as run 12 (4, 6 and 22 of the whole draw, 108 of the
control draw). The run took 26 minutes on eight cores. The own checks were
not run again, since the layout is that of run 12.
