Top, return merged per row
==========================

Runs ``top-place-11`` to ``top-place-13`` place the top after the return
merge was split by row. Groups 0 to 3 are ORed into ``south_merge_data`` and
groups 4 to 7 into ``north_merge_data`` at edge 6, and ``ret_data`` takes the
OR of the two at edge 7, so that no slice leaves its own return channel in
the cycle that carries it. Timing is at SS, 0.63 V, 100 C with the functional
constraints and ideal clocks, on the partition's placement-stage abstract,
so the cross-level figures are estimates.

Both runs use the RTL of commit ``2ca9622``, which also holds two changes to
the decode and the scan loop. Its synthesized top has 66,633 cells and 12,289
flops, against 71,180 and 11,265 in run 10. The three runs are therefore
compared with each other directly, and with run 10 only for the return.

Changes
-------

* Each row's 1,024 merge registers are found by name and kept in an
  inclusive region at the west end of their own return channel, as wide as
  the channel is high. Run 11 gave the region 40 um of width (16% filled)
  and run 12 gave it 15 um (44%).
* The functional constraints hold every output to 100 ps of slew. Repair
  had reported 1,081 outputs without a limit (``ret_tag[3]`` at 220 ps).
  That message is gone in both runs.
* The trial global route may take 50 rounds instead of 10. Overflow is
  compared at round 10 below.
* Run 13 is run 12 without the regions, which the flow has dropped since.

Results
-------

=============  ========  =========  ==========  ===========  ===========  =========
Run            Merge     WNS (ps)   TNS (ns)    Return       Overflow at  Placed
               region                           worst (ps)   round 10     cells
=============  ========  =========  ==========  ===========  ===========  =========
top-place-10   none      -52.8      -0.803      -1.7         9,300        170,350
top-place-11   40 um     -450.3     -393.2      -10.4        394,463      189,166
top-place-12   15 um     -501.1     -404.3      +46.6        373,925      186,243
top-place-13   none      -1.4       -0.001      +156.6       27,294       166,300
=============  ========  =========  ==========  ===========  ===========  =========

Placed cells are the top's own without the 12,395 taps. Run 11's global
route ended at round 16 with 375,028 tracks over and -1,456 ps of WNS on
its routes. Run 12's was stopped at round 11, because each round gained
less than 3%.

Return
------

The regions settle in global placement, unlike the spine fence of run 9,
and every merge register stays within its region (south x 60 to 99 um, y 2
to 58 um in run 11). Every return path meets at placement, the nearest
partition:

==========  ==============  ===========
Partition   Broadcast (ps)  Return (ps)
==========  ==============  ===========
u_group0    +163.0          +177.1
u_group1    +229.7          +383.9
u_group2    +44.0           +181.3
u_group3    -129.7          +47.2
u_group4    +196.5          +174.4
u_group5    +218.7          +376.0
u_group6    +24.0           +184.4
u_group7    -121.4          +46.6
==========  ==============  ===========

Scan loop and front end
-----------------------

The worst paths now run inside the scan loop, and they fail by about
0.5 ns. Before repair the worst slack was -2,106 ps (run 10: -1,126 ps).
Run 12's worst path goes from ``u_scan.u_decode.own_hazard_q[444]`` to
``u_scan.u_scan.pending[13]`` through 28 buffers. The 32 ``pending``
registers stand between x = 36 and 155 um in the south return channel,
and in run 11 they were split between both channels (y = 45 to 308 um).
The picture shows why. The strip is full, and the front end spills along
both return channels as far as x = 230 um, so that the loop is spread over
both of them::

    u_scan.u_decode.own_hazard_q[444]$_DFF_P_   (20.3, 60.8) um
    u_scan.u_scan.pending[13]$_SDFF_PP0_        (36.6, 45.4) um
    u_scan.u_scan.pending[5]$_SDFF_PP0_         (155.4, 56.2) um
    slack (VIOLATED)                             -501.1

Narrowing the region from 40 to 15 um gave the front end back the west end
of each channel and changed little (-450 to -501 ps, 394,463 to 373,925
tracks).

Without the regions (run 13)
----------------------------

Run 13 places the same netlist with the same settings and no merge
regions. Global placement ends at round 275 instead of 350 to 454, with a
wire length of 4.44 m instead of 5.38 to 5.47 m, and the front end stays in
the strip and along the partition edges. The slack at placement is -1.4 ps,
on ``u_scan.u_decode.bank[116]`` to ``u_scan.u_scan.far_blocked[26]``, and
the 32 ``pending`` registers lie within x = 27 to 173 um, y = 76 to 232 um.
The regions, not the netlist, caused the 0.5 ns miss. Every cross-level path
meets:

==========  ==============  ===========
Partition   Broadcast (ps)  Return (ps)
==========  ==============  ===========
u_group0    +151.6          +363.0
u_group1    +237.3          +573.2
u_group2    +103.6          +435.3
u_group3    +22.7           +225.4
u_group4    +134.8          +334.2
u_group5    +240.1          +559.9
u_group6    +81.1           +346.7
u_group7    +29.6           +156.6
==========  ==============  ===========

Without guidance the placer spreads the merge registers to the middle of
their paths, as in run 10, but each row's registers stay in its own
channel: the south ones at a median of x = 357 um, y = 50 um, the north
ones at x = 347 um, y = 302 um. The trial global route still falls by a
quarter a round when it stops at round 10 (36,113 to 27,294 tracks). Of
that overflow, 71% is in the return channels, 54% of it vertical, and most
lies between x = 300 and 400 um, where the merge registers stand. On the
global routes the worst slack is -810 ps (``pass_served[18]``).

More rounds alone do not clear it. A global route of up to 50 rounds on
run 13's placement, in a session of its own and without the repair's slack
weights, stood at 122,501 tracks at round 10 and ended at round 22 with
48,094 tracks over, worst at (384.2, 288.4) um at 646%.

The next step is to hold the merge registers west without a region, for
example by leaving registers unspread in timing-driven placement
(``-skip_register_spreading``), and to let the global route run its 50
rounds.

Congestion
----------

In run 11's report, 72% of the overflow lies in the return channels (30%
horizontal, 42% vertical), 12% over the partitions and 10% at the pin
edges. The worst gcell is at (222.3, 60.4) um, at the slice edge of
``u_group1``, at 2,388% of what detailed routing can fill. These are the
front-end cells in the channels and their wires up to the spine, across
the return buses. Global placement ends with the top 1% of the die at 2.26
times its routing target.

Early sign-off
--------------

The early sign-off run on run 12's placed DEF, with the same constraints
as run 13, passes lock, placement (taps,
by all 186,243 cells), sdc, constrained and exceptions in both modes, which
is its best verdict::

    PASS  exceptions   3 of 3 items passed, 396 s
    PASS  constrained  19 of 19 items passed, 396 s
    PASS  sdc          20 of 20 items passed, 399 s
    figures: timed_endpoints=77126 exceptions=4 excepted_endpoints=208
    SIGNOFF PARTIAL taurage_lds (not signed off): 5 passed

Not checked
-----------

Routing, hold at the fast corner and scan shift timing were not run. The
early sign-off on run 13's DEF stopped before any check with ``SIGNOFF
ERROR: there are two lists of open items, tb/pending and signoff/pending;
keep one``, so it stands unchecked on that DEF. The placement picture in
doc/images now shows run 13.
