r33: the record sign-off of release 2.1
=======================================

The whole sign-off of the 2.1 layout, built in ``build/smu`` from commit 770a62e at eight threads
(the same final DEF as the trial layout that closed the spare search, built at four), with ``make
signoff THREADS=8 SIGNOFF_ARGS=--record``. Sign-off took 123 minutes and ended::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals hold power at 70.0 mW, the two periods of the 1.2 GHz grade and the reset bound. The
record replaced the figures of run r28 in ``runs/signoff.csv``.
