Top, first clock tree
=====================

Run ``top-cts-01`` builds the top's clock tree on the placement of run
``top-place-12`` with ``flow/taurage_lds/cts.tcl``. It is a trial of the
tree's structure only, because that placement misses setup by 0.5 ns and
does not route. Timing is at SS, 0.63 V, 100 C with propagated clocks and
placement wires. The partition is timed by its placement-stage view, which
has no tree, so the 210 ps of the partition's own tree come from the
settings, and every cross-level figure is an estimate.

Structure
---------

The eight partition clock pins are taken off the clock before the tree is
built, so that the tree builder balances the top's 12,289 registers alone.
It built 813 LVT buffers in 15 levels. A trunk of four BUFx16f cells then
runs from the clock pin along the middle of the spine, one at each partition
column, with a tap buffer beside each partition's clock pin. The near
columns' taps and the root of the register tree then take delay buffers
until the partitions' registers (pin arrival plus 210 ps) and the top's own
registers arrive together::

    cts: registers 491.7 ps (latest 498.3), partition pins 363.3 ps, their registers 573.3 ps, gap -81.5 ps
    cts: registers 572.0 ps (latest 578.6), partition pins 368.2 ps, their registers 578.2 ps, gap -6.2 ps
    cts: insertion to the top's registers 584.7 ps at most, to the partitions' registers 583.3 ps at most

A first try without the column delays reached ``u_group4`` at 137.6 ps and
the farthest column at 373.5 ps, because every tap drives the 404 fF that
the placement-stage view gives its clock pin. With the delays the pins lie
between 312.9 and about 368 ps.

Results
-------

=========================  ===============  ===============
Figure                     Placement (12)   Clock tree
=========================  ===============  ===============
Setup WNS / TNS            -501 ps / -404   -479 ps / -519
                           ns               ns
Hold WNS                   -6.6 ps (ideal)  +16.4 ps
Insertion, top registers                    584.7 ps
Insertion, partition                        583.3 ps
registers (estimate)
Design area                116,949 um2      117,188 um2
=========================  ===============  ===============

The insertion stays under the specification's 650 ps at both levels. The
setup repair after the tree gained 22 ps on the scan loop (worst path
``own_hazard_q[446]`` to ``pending[13]``, -479 ps). Hold repair added 3,292
buffers, and 1,550 of the pins that they drive belong to the request input
registers (``u_input.pin_*``).
These inputs have a minimum delay of zero against the mean register
arrival, and the 5% derates on 580 ps of unshared tree split the two clock
paths by about 58 ps. The repaired design still has 13 slew violations of
the 320 ps cell limit, all on repair buffers.

Not checked
-----------

Hold at the fast corner was not repaired or timed, because the stage loads
the slow corner only. The partition's tree latency is an assumed figure
until the routed partition's view gives it. The tree was not routed.
