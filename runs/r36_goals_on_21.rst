r36: the goals of release 2.2 on the 2.1 layout
===============================================

Release 2.2 adds goals to ``signoff/smu.toml`` (clock skew at most 0.060 ns, port register spread
at most 0.025 ns, static IR drop at most 2.5% on each rail, setup at SS at least +5 ps in both
modes) and a hold buffer target of at most 3,000 to the own target check. Each was run on the
release 2.1 layout, a build folder of the 2.1 sources (``-D build=``)::

    signoff run signoff/smu.toml --only clocks,slack,ir,goals -D build=<2.1 build> -j 4

::

    fail clock_skew_ns: 0.097842 (at most 0.06)
    fail port_skew_ns: 0.037594 (at most 0.025)
    fail ir_drop_pct: 2.7864 (at most 2.5)      [drop/VSS 2.7864 %, drop/VDD 2.6724 %]
    pass setup_slack_func_SS_ns 0.007439 (at least 0.005)
    pass setup_slack_shift_SS_ns 2.4696 (at least 0.005)

The goal check also reported no figure for the six older goals (cycles, die area, power and the
delay bound), since ``--only`` left out the checks that make them, and the run ended in SIGNOFF FAIL
as it should.

Sign-off's ``clock_skew_ns`` is the largest, over every mode, corner and clock, of the latest minus
the earliest arrival at the register clock pins. On 2.1 its timing files give, for core_clk:

=====  ========  ========  ========
Mode   SS        TT        FF
=====  ========  ========  ========
func   97.8 ps   85.6 ps   79.2 ps
shift  97.8 ps   83.8 ps   74.5 ps
=====  ========  ========  ========

So the goal holds the FF corner too, and the target check gets no skew target of its own.
``port_skew_ns`` is likewise the worst of every mode and corner (37.6 ps, shift at TT).

The target check (``scripts/check_targets.py``, with the report of ``make hold-buffers``) failed on
the 2.1 layout, and on three bad reports: a missing file, one without the total line and one with
a total that is no number::

    hold buffers: 4986 in the ECO stage (at most 3000)
    FAIL hold buffers: 4986 hold buffers, 1986 over
    hold buffer report: [Errno 2] No such file or directory: '.../missing.txt'
    .../no_total.txt: 0 lines 'hold buffers: total N', expected one
    .../bad_total.txt: no count in the line: hold buffers: total   many

With a report that gave a total of 1,200 it passed.
