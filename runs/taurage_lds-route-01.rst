Top, first routing runs
=======================

Runs ``top-route-01`` to ``top-route-03`` take the top from the netlist of
run ``top-place-13`` (RTL of commit ``2ca9622``) through floorplan, power
grid, placement, clock tree and the routing stage, with ``make
route-taurage_lds`` against the routed partition's views. Timing is at SS,
0.63 V, 100 C for setup and at SS and FF for hold, with the functional
constraints. Cross-level figures rest on the partition's Liberty views and
the macro's typical-only model, so they are estimates.

Clock tree
----------

The tree stage now reads the latency of the partition's own tree from the
``max_clock_tree_path`` table of its slow view, at the slew that reaches
each partition clock pin (about 224 ps at 15 to 25 ps of slew), in place of
the 210 ps that the settings assumed. The routed partition's clock pin
presents 9 fF, against 404 fF in the placement-stage view, so the taps no
longer need delay buffers to even out the columns. The register tree
alone reaches the top's registers at about 536 ps, and the stage adds delay
to them until they meet the partitions' registers::

    cts: registers 535.8 ps (latest 548.5), partition pins 363.1 ps, their registers 586.9 ps (223.8 ps inside), gap -51.0 ps
    cts: registers 576.7 ps (latest 589.4), partition pins 368.0 ps, their registers 591.8 ps (223.8 ps inside), gap -15.1 ps
    cts: insertion to the top's registers 589.1 ps at most, to the partitions' registers 597.0 ps at most

Repair after the tree now loads both corners. It inserted 5,897 hold
buffers and left hold met at FF everywhere but on ``rst_n`` to
``req_ready``.

Reset to ready
--------------

``req_ready`` is ``rst_n`` ANDed with the ready state, and both ports are
timed from the mean clock arrival with zero minimum delays, which the port
limits do not allow to be raised. The launch takes the early arrival of the
reference register and the capture its late arrival, so the 5% derates on
about 575 ps of tree cost the path about 70 ps at SS in each check. At SS
the setup and hold limits then lie about 8 ps apart (setup +39.7 ps and
hold -31.1 ps on the bare path, on the tree of ``top-congestion-02``), and
at FF the hold check needs more delay than SS setup allows. One delay cell
was tried in every size behind the AND gate, on the clock tree of
``top-congestion-02``:

=====================  ==============  ==============
Cell                   Setup, SS (ps)  Hold, FF (ps)
=====================  ==============  ==============
BUFx2_ASAP7_75t_L      -12.7           -13.1
BUFx2_ASAP7_75t_R      -23.1           -10.4
HB1xp67_ASAP7_75t_SL   -36.6           -3.3
HB1xp67_ASAP7_75t_L    -48.2           -0.6
HB1xp67_ASAP7_75t_R    -67.7           +3.9
HB2xp67_ASAP7_75t_R    -84.3           +13.4
=====================  ==============  ==============

No cell meets both, so the flow does not add one. Hold repair itself puts
an HB1 cell on ``rst_n``, which ends at setup -11.9 ps and hold -13.6 ps
(FF) in run 01. The path can only close with less insertion, whose derate
sets the gap, or with ``req_ready`` taken from a register.

Results
-------

=========================  ==============  ==============  ==============
Figure                     top-route-01    top-route-02    top-route-03
=========================  ==============  ==============  ==============
Return channel and band    30% and 50%     25% and 35%     25% and 20%
density caps
Setup WNS at placement     +21.4           +9.4            -97.2
(ps)
Trial global route at      7,165           8,573           9,012
placement (tracks over)
Setup WNS / TNS after the  -22.0 / -47.4   -10.7 / -16.2   -10.6 / -10.6
tree (ps)
Hold WNS after the tree,   -13.6           -18.9           -20.9
rst_n to req_ready, FF
(ps)
Insertion, top /           589.1 / 597.0   589.3 / 595.7   583.6 / 595.8
partition registers (ps)
Routing stage, global      1,589 (29)      734 (29)        1,173 (29)
route overflow (rounds)
=========================  ==============  ==============  ==============

The worst setup path after the tree runs from ``req_slot[2]`` through the
slot table to ``u_input.in_base[2]`` (-22.0 ps), as in run ``top-cts-02``.

Run 01's routing stage stopped at its global route, as it must with
overflow. Half of the 1,589 tracks lie at the west edge of ``u_group0``
between y = 96 and 139 um, where the strip's cells meet the mouth of the
spine, and a third along the slice edges of ``u_group5`` and ``u_group6``::

    Routing has little room in the area from (0.0, 79.8) to (60.4, 138.5) um: 5804 nets must cross its edge,
    and at these settings the router counts 6805 tracks across it. Macros there: u_group0.
    Tightest area (60.4, 136.8) (62.7, 139.1) um: 332% of what detailed routing can fill

Run 02 lowers the return channels' cap to 25% and the return band's to
35%. Its routing stage ends with 734 tracks over, 538 of them at the same
corner, and the return channels are clean but for 11 tracks. Run 03 lowers
the band's cap to 20%, which pushes the front end out of the strip (-97.2 ps
at placement) and ends with 1,173 tracks over, 766 of them at the same
corner. The flow keeps run 02's caps.

Run 04 is run 02 with a placement density of 0.55 instead of 0.60, run from
a copy of the flow. Its trial global route at placement ends with 27 tracks
over and the routing stage's with 11, but it places at -248.8 ps and the
tree stage ends at -48.6 ps setup (TNS -286 ps) and -6.8 ps hold, with
588.3 and 596.3 ps of insertion. Run 02's density stays in the flow until
the front end's setup has that margin.

In run 01 the strip between y = 60 and 140 um holds 16,309 cells after the tree,
1,535 of them hold buffers. The same settings gave 234 tracks over at the
placement of ``top-congestion-02`` on three threads and 7,165 in run 01 on
six, so the margin is thin and the result varies between draws.

The project's insertion check, run on run 02's tree and the routed
partition's database, measures both levels together::

    insertion: lds_bank_group 4630 sinks, max 236.8 min 192.8 mean 202.8 ps
    insertion: taurage_lds 12289 own sinks, max 561.2 min 543.5 mean 553.4 ps
    insertion: taurage_lds to u_group3/clk 354.2 ps, to its sinks 547.0 to 591.0 ps
    INSERTION PASS: max 591.0 min 530.5 mean 552.2 ps over 49329 sinks, limit 650 ps

Not checked
-----------

Detailed routing, fill, extraction and the GDS were not reached, so there
is no routed picture and no sign-off run on a routed top. The insertion
check was not run on these trees.
