r42: scan_en timed in scan shift mode
=====================================

The shift constraints held ``scan_en`` at 1 by case analysis, and the functional ones hold it at 0,
so no path from ``scan_en`` to the SE pins of the scan flops or to the test enables of the clock
gates was timed in either mode. In shift mode ``scan_en`` is now an input under the 2.0 ns budget of
every scan port, and only the two resets stay under case analysis.

We rebuilt the layout of commit bb8eb94 with an empty build folder (``make final THREADS=8``) and
timed it in shift mode with the old and the new constraints, on the ECO database with its extracted
wires. With the old ones the timer found no path from ``scan_en`` at all::

    [WARNING STA-9771] report_checks: no timed path runs by -from, -through and -to.
    worst slack max 2440.69
    worst slack min 8.24

With the new ones (``make scan-enable``)::

    corner check  slack_ps inside_ps  end point
    ss     max      1101.7    1519.0  u_nodeport.u_drain_skid_gate.u_icg/SE
    ss     min        23.1      87.1  spare_fill11_flop2/SE
    ff     max      1988.7     819.1  u_nodeport.u_drain_skid_gate.u_icg/SE
    ff     min        10.6      47.2  spare_fill11_flop2/SE

``inside_ps`` is the delay from the pin to the end point. The ECO stage already repairs the
``scan_en`` tree for slew with the case analysis lifted, so the tree needed no change: setup holds
with 1.1 ns to spare, and the earliest end points, the spare flops' SE pins, hold with 10.6 ps at
FF. The worst shift-mode setup slack falls from 2440.7 to 1101.7 ps, and the worst hold slack stays
8.2 ps, on a scan input path. The integration notes now tell the tester that ``scan_en`` must
settle within 2.0 ns of a ``core_clk`` edge.

To see that the timing now binds ``scan_en``, a copy of the shift constraints with a 4.0 ns budget
on it gave -898.3 ps at SS and -11.2 ps at FF on the same path. Sign-off was not run on this layout.
