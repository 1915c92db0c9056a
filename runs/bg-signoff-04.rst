Bank group, whole sign-off passed
=================================

Runs ``bg-signoff-03`` and ``bg-signoff-04`` are whole sign-off runs of
``lds_bank_group`` (signoff 1.6d, both modes, SS, TT and FF), each on a
layout built from a clean checkout with ``make route-lds_bank_group
abstract``: run 03 at ``9c96c12``, run 04 at ``91d769b``. Both ran with
``--record``. Run 04 ends with ``SIGNOFF PASS lds_bank_group``. The lock
check reads N/A in these runs, because they ran outside the project's home;
``signoff run --only lock`` from it passes at both levels.

Run 03
------

Run 03 passed 23 checks, among them slack (+28.7 ps setup, +6.1 ps hold),
electrical, clocks, DRC, LVS, power and gatesim. Coverage (99.1% of lines,
97.9% of branches) and mutants (30 of 30, 18 of 20 control) failed only
because their pending rows were still listed, as did the record. One check
failed on its own::

    FAIL  ir           1 of 2 items passed, 1516 s
            fail drop/VSS: 1.0003 % (at most 1), 7 mV at clkbuf_3_2__f_clk (86.13, 46.98)

The drop sat at the end of a row beside a macro, where the M5 straps at a
5.4 um pitch fed the rails from one side only, under two clock buffers.

Fix
---

Commit ``87ac97c`` halves the M5 strap pitch to 2.7 um, and ``91d769b``
drops the three pending rows that run 03 reported as passing.

Results
-------

=====================  ================  ================
Figure                 bg-signoff-03     bg-signoff-04
=====================  ================  ================
Verdict                FAIL              PASS
IR drop, VDD / VSS     passed / 1.0003%  0.247% / 0.316%
Setup, func SS         +28.7 ps          +0.04 ps
Hold                   +6.1 ps           +8.2 ps
Power, workload, TT    56.7 mW           56.6 mW
Wire length            340,410 um        328,459 um
=====================  ================  ================

The denser M5 grid cost the setup margin. The worst setup path is now an
input, ``pass_data[933]`` to ``g_capture[3].data[165]``, within the
partition's own port budget, and it meets by 0.04 ps. The flow's own figure
after the ECO stage is +2.1 ps. That margin will not carry the 0.952 ns
revision, which needs its ECO at this level too. The excerpt of run 04 is
in ``runs/excerpts/lds_bank_group-signoff-04.txt`` and the recorded figures
in ``runs/signoff.csv``.

Not covered
-----------

The top has not read this layout's views yet; its runs ``top-route-05``
and ``06`` used the views of run 03's layout, which has the same pins.
