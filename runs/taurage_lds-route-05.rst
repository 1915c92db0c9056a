Top, cells kept off the west column's corners
=============================================

Run ``top-route-16`` tried to clear the 94 router violations that
``top-route-15`` left where the strip meets the spine beside ``u_group0``.
It ran on six threads from the RTL of d2cca69 and the partition views of
``bg-signoff-05``, with the flow of commit d14ea3b and one change.

Cause looked at
---------------

The nets of those violations feed registers and buffers that placement put
just above the south row's pass edge at its west end. The partition's pass
edge holds 1,637 pins on M3 and M5, about 0.09 um apart, and the wall of
pins begins 1.15 um from the partition's corner. The nets climbed the strip
along the column's edge and turned east along the pass edge, across the
pins' entries.

Change tried
------------

A soft placement blockage at each inner corner of the west column, 6 um
into the strip, 36 um along the pass edge, 8 um into the spine and 4 um
along the column, kept cells away from the corner. A hard blockage could
not be used, because it covers the fixed end cells of the rows beside the
partitions, and the legality check failed on them.

Result
------

==========================  ============  ============
Figure                      top-route-15  top-route-16
==========================  ============  ============
Tightest gcell, placement   not recorded  corner, 121%
Global routes, repaired     -192.5, +1.2  -86.5, +6.7
Router violations           113           214
At the strip's corner       94            about 140
==========================  ============  ============

Placement still named the gcell just west of the corner as the tightest,
at 121% of what detailed routing can fill, so the wires, not the cells,
crowd there. Detailed routing ended with 214 violations, about 140 of them
at the same corner and 41 at x = 230 um, y = 290 to 310 um. The change is
not kept. The better setup on the global routes is within the spread of
placement draws (about 150 ps) and is not credited to it.

Also tried, on the routed database of ``top-route-15``
------------------------------------------------------

* Routing the layout again in detail, with its sound wires kept, for up to
  20 iterations. The count fell from 113 to 19 at best and then moved
  between 19 and 220 over ten starts in 14 minutes. Stopped.
* Moving the 1,248 nets that cross the spine's south edge in the strip's
  east side onto M6 and M7 and routing them again. Detailed routing ended
  with 83,617 violations. Stopped.

Not run: a pass edge whose pins start well inside the partition's corners,
which needs the partition laid out again and signed off anew.
