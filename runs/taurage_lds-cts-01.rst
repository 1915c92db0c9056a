Top, first clock tree
=====================

Run ``top-cts-01`` builds the top's clock tree on the placement of run
``top-place-12``, and ``top-cts-02`` on that of ``top-place-13``, with
``flow/taurage_lds/cts.tcl``. Neither placement routes yet, so these runs
try the tree's structure and its repair, and stop there. Timing is at SS,
0.63 V, 100 C with propagated clocks and placement wires. The partition is timed by its placement-stage view, which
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
registers arrive together, here in run 01::

    cts: registers 491.7 ps (latest 498.3), partition pins 363.3 ps, their registers 573.3 ps, gap -81.5 ps
    cts: registers 572.0 ps (latest 578.6), partition pins 368.2 ps, their registers 578.2 ps, gap -6.2 ps
    cts: insertion to the top's registers 584.7 ps at most, to the partitions' registers 583.3 ps at most

A first try without the column delays reached ``u_group4`` at 137.6 ps and
the farthest column at 373.5 ps, because every tap drives the 404 fF that
the placement-stage view gives its clock pin. With the delays the pins lie
between 312.9 and about 368 ps.

Results
-------

Run 02, on the placement that meets at -1.4 ps, is the one that counts:

=========================  ===============  ===============
Figure                     Placement (13)   Clock tree (02)
=========================  ===============  ===============
Setup WNS / TNS            -1.4 ps / -1 ps  -6.4 ps / -10 ps
Hold WNS                   -6.6 ps (ideal)  -32.8 ps
Insertion, top registers                    568.3 ps
Insertion, partition                        582.1 ps
registers (estimate)
Design area                117,012 um2      116,586 um2
=========================  ===============  ===============

::

    cts: registers 456.8 ps (latest 467.7), partition pins 362.0 ps, their registers 572.0 ps, gap -115.3 ps
    cts: registers 557.5 ps (latest 568.4), partition pins 367.0 ps, their registers 577.0 ps, gap -19.4 ps
    cts: insertion to the top's registers 568.3 ps at most, to the partitions' registers 582.1 ps at most

The worst setup path runs from the port ``req_slot[2]`` to
``u_input.in_base[0]`` (-6.4 ps), through the slot table. Hold repair added
3,321 buffers and left one miss, the combinational path from ``rst_n`` to
``req_ready`` (-32.8 ps), which has no register and no buffer that the
repair may use. Setup repair after the tree rebuilt 7,309 buffers and
sized 157,657 cells. No slew, capacitance or fanout limit is broken.

Run 01 on the placement of run 12:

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

In both runs the insertion stays under the specification's 650 ps at both
levels. The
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
