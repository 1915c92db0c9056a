Top, routed without a violation and repaired on extracted wires
===============================================================

Runs ``top-route-18`` to ``top-route-22`` laid the top out on the partition
with slice pins inset like its pass pins. ``top-route-22`` is the first top
layout with no router violation, and the first whose ECO stage could
extract its wires and repair on them. All ran on six threads, from the RTL
of d2cca69; ``top-route-19`` and ``-21`` from the RTL of branch
``scan-ahead`` merged in a scratch tree, which is not in this repository's
history.

Partition
---------

With only the pass edge inset, lane 0's pass pins stood 6.41 um off its
slice pins, more than the 4.76 um column, and the floorplan check failed in
CI. The slice pins now take the same 6 um inset, one every 135 nm (commit
8221027); the largest offset is 1.30 um. The partition routes with no
violation, its ECO stage ends at +4.2 ps setup and +6.9 ps hold, and it
passes the whole sign-off (``bg-signoff-07``: setup +20.9 ps, hold +7.8 ps,
56.7 mW).

Top
---

==========================  ==============  ==============  ==============
Figure                      top-route-18    top-route-20    top-route-22
==========================  ==============  ==============  ==============
Commit of the flow          b07a536         73f9745         9179117
Setup at placement          -5.3 ps         the same        the same
After the tree              +9.5, +6.6 ps   the same        the same
Global routes, repaired     -101.4, +6.7    -131.2, +4.6    the same
Detailed routing            85,288, 8,619,  90,697, 9,228,  the same
                            1,977, 1,611,   334, 7, 12,
                            1,606, 1,602    11, ... 0
                            (stopped)
ECO stage, extracted        none            -450 after its  -122.9 before,
                                            slew repair;    -55.9 and
                                            stopped at      +9.1 ps after
                                            52,606 router
                                            violations
Cells changed by the ECO    none            81,108 (46.7%)  172 and 543
                                                            swapped (0.41%)
Router violations at end    1,602           52,606          0
==========================  ==============  ==============  ==============

``top-route-18`` added a buffer behind ``req_valid`` and ``rst_n``, which
met gates straight from their ports in ``top-signoff-04``. Its detailed
routing kept 1,599 shorts on M7: ten pairs of nets, each pair on one M7
track for the whole 79 um height of ``u_group0`` or the next column, at
x = 221.8 to 224.8 um and 246.4 to 250.9 um. They are repeater chains
between the return channel and the spine, which cross the partitions on M7,
the only layer above them. ``top-route-17`` had had such shorts too (7,282
after its first pass) and lost them by its third. ``top-route-20`` keeps a
fifth of M7's tracks free in global routing (commit 73f9745), and
detailed routing ended with none. Setup on the
global routes went from -101.4 to -131.2 ps with the longer detours.

The ECO stage of ``top-route-20`` could extract for the first time. Its
slew repair, with a 10% margin, found 899 slew misses, 13,542 long wires and
20,468 nets into or over the partitions whose edges the tool wanted
sharper, and put 23,430 buffers on 21,605 nets. Setup fell to -450 ps on
the way and setup repair brought it back to -43.4 ps with 16,189 more
buffers, but 115,045 nets had to be routed again, and detailed routing was
stopped at 52,606 violations after its fourth pass. ``top-route-22`` repairs
setup only with cells of the same outline, which keep their wires (in this
library the three threshold voltages of a cell share outline and pins; the
three cell LEFs were compared), and hold with delay cells. It changed 172
cells, swapped 543, routed 375 nets again and left no violation. Slack on
the extracted wires went from -122.9 to -55.9 ps, hold +9.1 ps. The worst
paths run from ``u_scan.u_decode.own_hazard_q`` to the decode's field clock
gate and from ``u_scan.u_decode.bank`` to
``u_scan.u_scan.ahead_blocked_loaded``. The stage no longer repairs slew, and
the flow's own report lists 91 pins over the 320 ps limit at SS with
``scan_en`` free: 43 scan enable pins in ``u_scan`` at up to 576 ps, and
the worst, ``load_slew544108/A``, at 620 ps.

Scan's RTL from branch ``scan-ahead``
-------------------------------------

``top-route-19`` and ``-21`` ran the same flows on the RTL of branch
``scan-ahead``. Setup on the global routes was about the same as on
d2cca69 (-91.3 against -101.4 ps, and -119.3 against -131.2 ps with M7
kept free), total negative slack about a third (-2.4 against -8.6 ns, and
-4.0 against -11.3 ns), with 1,615 fewer cells. ``top-route-19`` stopped
at 804 violations like ``-18``; ``-21`` routed to 7, its ECO stage mended
them, and its slew repair then changed 25.1% of the cells, so it was
stopped. The branch stays unmerged: its worst slack gains too little for
an RTL change after freeze, and its input stage is only simulated.

Make
----

The top's stages take the cell libraries with the partition's views added.
Make passed these values on to the partition's stages when it reached them
as prerequisites of the top's GDS, so their stamps changed and every make
of the top laid the partition out again: the same bytes after six minutes,
and in CI beside the partition's own checks. The values are now private to
the top's targets (commit 8dea99d).

Make exports no private value to a recipe, so from that commit on a top
stage run again got the global lists, without the partition's timing
views: a re-layout of the top's placement came out different (its first
global placement already differed, and the tool's log read no partition
Liberty). The layout command now passes each target's own lists (commit
bfd3627). From the databases of ``top-route-22``, make with that change
found every layout stamp unchanged, gave the same synthesis netlists and
the same DEF, netlist and Liberty views; only the GDS files differ, in the
dates they carry.
