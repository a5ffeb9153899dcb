r109-clean-signoff-lock: make signoff of ce5aa7e stopped at the lock check
=========================================================================

``make signoff`` ran in a fresh clone of commit ``ce5aa7e`` (the hand-off SPEF
extracted as sign-off extracts it) placed beside the locked folder, with an
empty home folder, an empty build folder and 8 threads on CPUs 0-7. It was
meant as the record of release 1.0.1. ``make views views-eco`` followed in the
same build.

Result
------

::

    FAIL  lock   2 of 3 items passed
          fail files: 1 of 9 locked files are missing or changed: signoff/mcdi_100.limits.toml
    SIGNOFF FAIL mcdi (not signed off): 28 passed; failed: lock;
          not applicable: frozen, rebuilt, levels, faults, record

The locked folder had gained the speed grade's limits, and ``ce5aa7e`` did not
hold a copy of them, so the lock check failed. It is the first run in which the
lock check ran at all: the clones of r107 and r108 had no locked folder beside
them. The make stopped after the base's sign-off run, so the stepping's ECO and
its sign-off did not run as part of ``make signoff``. Every other check of the
base passed, with r108's figures (setup +1.014 ns, hold +0.103 ns, 123.6 mW,
IR drop 0.33%, die 5,495,984 um2), since the layout is r108's.

Fix: the limits file is committed (``173e1e4``), and ``signoff lock`` passes in
the working checkout. The release record moved to run r112, which signs off all
three configurations from one clean checkout.

Hand-off views
--------------

``make views views-eco`` then ran in the same build. The ECO stage ran on the
base with sign-off's parasitics of this run and gave r108's result (348 added,
106 resized, 38 moved, 0 removed). The views' SPEF was extracted by OpenROAD
from the final DEF (``flow/extract.tcl``), and the read-back of the stand-alone
SDC with that SPEF gave sign-off's figures:

========================  ==============  ==============  ==============
figure                    read-back       sign-off        before (clean2e)
========================  ==============  ==============  ==============
base, func, ss, setup     +1.168 ns       +1.168 ns       +1.020 ns
base, shift, ss, setup    +1.014 ns       +1.014 ns       +0.994 ns
base, ff, hold            +0.103 ns       +0.103 ns       +0.119 ns
stepping, func, ss        +1.166 ns       \-              +1.019 ns
stepping, shift, ss       +1.012 ns       +1.012 ns       +0.992 ns
stepping, ff, hold        +0.103 ns       +0.103 ns       +0.109 ns
========================  ==============  ==============  ==============

Sign-off's stepping figures are r108's, on the same DEF. The router's own
extraction of the base layout summed 832.2 pF of capacitance at ss, OpenROAD's
797.7 pF, the same as sign-off's SPEF to the last digit.
