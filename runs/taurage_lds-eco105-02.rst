Top, 1.05 GHz revision at sign-off, and loads moved ahead of buffer runs
=======================================================================

The revision's layout is the 0.952 ns ECO of ``top-route-24``, rebuilt from
commit 66b58bd on a new machine by ``make eco105-taurage_lds THREADS=4``
(the inputs of ``top-eco105-10``, with the same figures: setup -12.37 ps,
TNS -19.58 ps, hold +6.34 ps, 3.00% of the cells changed, SLVT 31.9%).
``make handoff`` then wrote its abstract, one corner a session, and
collected its views into ``build/handoff/eco105``.

Sign-off timing of the revision
-------------------------------

``top-eco105-timing-01`` is ``signoff run signoff/taurage_lds.eco105.toml
--only parasitics,slack,electrical -j 2`` into a folder of its own, beside
the whole top run ``top-signoff-09``. It is the first sign-off reading of
the top's revision::

    PASS  electrical   13 of 13 items passed, 3407 s
    PASS  parasitics   3 of 3 items passed, 3433 s
    FAIL  slack        34 of 36 items passed, 3434 s
        fail min_period/func/SS: -0.002383 ns (at least 0), u_group0/clk; 8 of 8 endpoints miss
        fail setup/func/SS: -0.011933 ns (at least 0), u_scan.u_scan.own_granted[27]$_SDFF_PP0_/QN
             to u_scan.u_decode.u_fields_gate.u_icg/ENA; 1 of 37609 endpoints miss [open: ...]

Setup misses on one end only, the enable of the field clock gate, by
11.9 ps, from another start point than in the flow (``loaded``) but into
the same cone. Hold keeps +5.9 ps, and no pin is over a limit.

The minimum period check is new. Each partition's clock pin carries the
``minimum_period`` of its view, 954.38 ps at SS, which the view writer takes
as the period less the worst slack of the abstract session. That session
times the partition's revision at -2.38 ps, on
``g_bank[0].u_bank.u_fp32_add.stage_aligned[3]`` into ``wd_in[29]`` of an
SRAM, against +10.4 ps in the partition's own sign-off (``bg-eco105-04``).
The base view carries 975.93 ps, 14.07 ps under its period, where the
partition's sign-off reads +20.9 ps, so the abstract session reads 7 to
13 ps worse than sign-off at both periods. The partition's own 1.05 GHz
stage reads the same -2.38 ps. A sign-off timing run of the partition's
revision (``bg-eco105-timing-01``, ``--only parasitics,slack``) reads
+10.5 ps into the same pin, from ``stage_aligned[4]``: its data path from
clock pin to ``wd_in[29]`` takes 873 ps against 885 ps in the flow's
worst path, and it credits 12.3 ps of reconvergence pessimism against
9.0 ps. The gap is thus the flow's extraction and its clock root without
a driving cell, not one fault. Both misses stand in ``signoff/pending``.

Loads moved ahead of buffer runs
--------------------------------

The late paths into the field clock gate and ``ahead_blocked_loaded`` all
start at ``u_scan.u_scan.loaded``, whose fanout is spread by a tree of
buffers from slew and setup repair. On ``top-eco105-10`` the enable waits
62.7 ps in one run of three buffers, 20.6 um from the run's head. A step
was tried that moves the load at the end of such a run onto the net at the
run's head, where the run costs 20 ps or more, the new wire stays short and
hold keeps its guard after the whole gain (commit 11a9867 on branch
``eco105-promote``, four threads, each run into a scratch folder).

==============  ========================================  ==========  ========  ========
Run             Moves                                     Setup (ps)  TNS (ps)  Changed
==============  ========================================  ==========  ========  ========
top-eco105-10   none                                      -12.4       -19.6     3.00%
top-eco105-12   3 loads before routing, within 40 um      -26.3       -62.1     3.02%
top-eco105-13   1 load in the first routed pass           -20.7       -27.9     3.01%
top-eco105-14   8 loads over three routed passes          -34.9       -159.5    3.04%
==============  ========================================  ==========  ========  ========

Every move went onto the fanout tree of ``loaded``, and every move loaded
its root: in ``top-eco105-14`` the clock-to-QN of ``loaded`` rose from 50.9
to 63.5 ps and the inverter after it grew to ``INVx11`` with seven loads,
so the paths left on the tree lost more than the moved ones gained. The
step is not taken.

The ECO may not move the clock of ``loaded`` either, since the revision
freezes the clock trees. A probe of the timing of ``top-eco105-10`` shows
that one level of the tree earlier would serve: ``loaded`` has 225.8 ps of
setup slack at its inputs and 35.9 ps of hold slack at FF on its outputs,
and its leaf buffer ``clkbuf_leaf_136_clk`` adds 32.9 ps at SS.

Not run
-------

The whole sign-off of the revision, and the revision's equivalence proof on
this rebuild (it was proved on ``top-eco105-10``, whose inputs it repeats).
