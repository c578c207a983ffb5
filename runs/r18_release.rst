..
   ============================================================================
   r18_release.rst: release 1.0, signoff run --release on run r17's build
   ============================================================================

##############################################
r18: release 1.0 from run r17's build
##############################################

Release 1.0 is commit 2069702, tagged ``v1.0``. It differs from run r17's
commit b141fe4 only in documents and in ``runs/signoff.csv``, which holds the
figures that run r17's ``--record`` run wrote. The commit was cloned into an
empty folder, and run r17's build folder was copied into it. The Makefile's
stages are stamped by the content of their inputs, so ``make views`` found
nothing to do (``make: Nothing to be done for 'views'``), and the views are
those that run r17's ``make signoff`` wrote. ``make signoff`` was not run
again in this clone, since the sign-off run below repeats its checks.

``signoff run signoff/ewc.toml --release --out build/signoff/release -j 10``
was started at 19:02:12 UTC.

It passed in 10 min 58 s (10 threads, alone on the machine):

::

   PASS  slack        42 of 42 items passed, 92 s
   PASS  lvs          11 of 11 items passed, 625 s
   PASS  drc          3 of 3 items passed, 651 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ewc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure equals run r17's, and the record check compared the 21 recorded
figures with them. A release run of this size leaves the kit's extra DRC
rules out (590 rules against the 862 of run r17's sign-off, which ran them
with 0 markers). The lock check is not applicable in a clone outside the
project's folder and passes in the project's checkout.

===============================  ==============  ==============
Figure                           Run r17         Release run
===============================  ==============  ==============
Setup, worst (func, slow)        +0.058216 ns    +0.058216 ns
Hold, worst (shift, fast)        +0.009666 ns    +0.009666 ns
Clock slew at typical            61.1 ps         61.1 ps
IR drop, VDD                     0.206%          0.206%
DRC markers                      0 (862 rules)   0 (590 rules)
Power at typical                 123.8 mW        123.8 mW
Cell area                        862,789 um2     862,789 um2
===============================  ==============  ==============

The release's hand-off views are those of ``build/ewc/views/`` in run r17's
build (GDS, LEF, Liberty and SPEF for each corner, the final netlist, and
standalone SDC for each mode and corner). Their comparison with the layout is
in the integration notes, made from the same views.
