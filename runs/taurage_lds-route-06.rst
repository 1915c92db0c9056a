Top, pass pins kept off the partition's corners
===============================================

Run ``top-route-17`` took the top from 113 router violations to 4, and the
ECO stage's second route to 1. It ran on six threads from the RTL of
d2cca69, with the partition laid out again from the same netlist.

Cause
-----

The partition's pass edge holds 1,637 pins on M3 and M5, and they began
1.15 um from its corners. At the top, the wires from the strip's conflict
scan climb along the west column and turn into the spine round
``u_group0``'s corner, so every turning wire crossed the entries of the
first pins of the wall. Keeping cells off that corner (``top-route-16``)
changed nothing, which pointed at the wires and pins rather than the cells.

Change
------

The pass pins now start 6 um inside each corner of the edge, one every
84 nm instead of 92 (commit a63b94d). The partition still routes clean and
meets setup and hold at its ECO stage. The top's ECO stage now routes the
nets at any violation left once more, within six iterations (commit
e0c8547).

Result
------

=============================  ==============  ==============
Figure                         top-route-15    top-route-17
=============================  ==============  ==============
Partition ECO, setup and hold  +2.1, +8.4 ps   +20.6, +8.9 ps
Top setup at placement         +38.4 ps        -11.2 ps
Top after the tree             +3.1, +6.4 ps   +3.7, +8.1 ps
Global routes, repaired        -192.5, +1.2    -88.3, +5.4
Detailed routing, iterations   90,415 ... 122  101,181, 8,571,
                                               472, 60, 7, 8,
                                               22, 9
After routing and mending      113             4
After the ECO stage's route    113             1 (a short)
ECO stage, setup and hold      -217.8, +8.0    -92.3, +10.9
Cell area                      117,262 um2     118,475 um2
=============================  ==============  ==============

The last violation is a short between two M5 wires at (81.46, 141.64) um,
0.6 um west of ``u_group0``'s corner. The flow's extraction still refuses
the layout, so the ECO stage's timing is on placement estimates and it made
no repair. The route stage repeated exactly when it was run a second time
(the same counts at every iteration), and so did the ECO stage (the same
counts, report and slack). The placement's tightest gcell is still at the
corner (121%), and setup moves with the placement draw, so the better setup
on the global routes is not credited to the change.

Not run on this layout: the whole sign-off of the top, and the partition's
1.05 GHz ECO, whose run ``bg-eco105-03`` was made on the earlier pins.
