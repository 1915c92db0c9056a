Top, routing on the current RTL and a wider strip
=================================================

Runs ``top-route-05`` and ``top-route-06`` take the top from synthesis of
the RTL of commit ``f98faf3`` through the routing stage, with the flow of
``87ac97c`` and the routed partition's views built from a clean checkout of
``9c96c12``. Timing is at SS for setup and at SS and FF for hold, with the
functional constraints, on the partition's Liberty views, so cross-level
figures are estimates.

Changes
-------

The RTL now forms the decode matrices from offsets, reads the slot table
through five copies of the slot register, and takes ``req_ready`` from its
register alone (design review case 3.1). Run 05 keeps the 700 x 350 um
outline and the 60 um strip. Run 06 is run 05 on a 720 x 360 um outline
with an 80 um strip, which keeps the 2:1 shape.

Results
-------

=============================  ==============  ==============  ==============
Figure                         top-route-02    top-route-05    top-route-06
                               (2ca9622)       (f98faf3)       (f98faf3, wide)
=============================  ==============  ==============  ==============
Synthesized cells              66,633          69,169          69,169
Setup WNS at placement (ps)    +9.4            -42.0           +34.6
Setup WNS after the tree (ps)  -10.7           -0.3            +6.7
Hold WNS after the tree (ps)   -18.9           +6.8            +7.6
Insertion, top / partition     589.3 / 595.7   598.9 / 596.7   603.2 / 608.5
registers (ps)
Routing stage, global route    734             591             8
overflow (tracks)
=============================  ==============  ==============  ==============

The hold miss on ``rst_n`` to ``req_ready`` is gone with the registered
output. In run 05 the overflow still lies at the corner where the strip
meets ``u_group0`` and the spine::

    Tightest area (60.4, 136.8) (62.7, 139.1) um: 303% of what detailed routing can fill
    Routing has little room in the area from (0.0, 61.0) to (60.4, 138.5) um: 5765 nets must cross its edge

Run 06 gives the strip a third more width. Its strip is 33% filled at the
floorplan, placement ends at +34.6 ps, and the global route ends with 8
tracks over after 50 rounds::

    M3   7603833  2281735  30.01%  0 / 1 / 1
    M6   3755074  1417539  37.75%  1 / 0 / 7
    Tightest area (65.0, 143.6) (67.3, 145.9) um: 151% of what detailed routing can fill

Seven of the eight are single horizontal edges of capacity 0 in the gcell
column at x = 79.80 to 80.37 um, which the west edge of ``u_group0``
(x = 80.352 um) clips by 18 nm, between y = 118 and 143 um. The eighth is one
vertical edge in the north return channel (392.2, 307.2) um, 22 used of 21.

Not closed
----------

Two further routing stages on run 06's clock tree, one with 100 rounds and
one with the other global router engine, ended at the same 8 tracks. The
routing stage stops on any overflow, so the top was not detail routed, and
no GDS, routed picture or sign-off of a routed top exists. The next step is
to keep the strip's cells and wires out of the clipped gcell column, for
example by placing the partitions on a gcell boundary or by a routing
blockage over that column. The insertion check and the top's IR drop were
not run on these trees.
