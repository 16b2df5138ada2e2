=====================================
Run 8: make signoff in the checkout
=====================================

``make signoff`` ran once from end to end at commit e2089a6, in the working
checkout. Every flow stage was up to date, since no input of any stage had
changed since run 6, so the layout is that of run 6. The target then proved the
routed netlist equal to the RTL, wrote the views, ran the whole sign-off (41
minutes with eight jobs) and the project's own checks.

The verdict was SIGNOFF OPEN: 28 checks passed, among them lock and record
(23 figures within 2% of ``signoff.csv``), and slack stays open on the
transmit window alone, as listed in ``signoff/pending``. The mutants caught 29
of 30 and 19 of 20, as in run 7.

Of the own checks, the scan shift simulation, the four-state reset
simulation, the SLVT share and the outline passed, and the routed utilization
failed (58.36% against 52%, listed). Make stopped there, so the clock and skew
report did not run in this run; its figures are those of run 6, on the same
layout. ``make signoff`` now runs every own check and fails at the end if any
failed. ``reports/run8_signoff.txt`` holds the printed report.
