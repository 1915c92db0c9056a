Top, slew repair in the ECO stage on the missing nets alone
===========================================================

The ECO stage of ``top-route-22`` repairs setup and hold but not slew, and
its own report at SS, with ``scan_en`` free, lists 91 pins over the 320 ps
limit on 29 nets: 43 scan enable pins in ``u_scan`` at up to 576 ps, and
``load_slew544108/A`` at 620 ps. Two scratch runs of the ECO stage on the
routed database of ``top-route-22``, at four threads, tried a slew repair
limited to those nets. The change is on branch ``eco-slew`` (commit
c08b491), not merged.

Change
------

The stage lists the nets of every pin over its slew limit, holds every
other signal net as do-not-touch, repairs slew, and frees them again. The
slew repair of ``top-route-20``, which could reach every net, buffered
21,605 nets; this one can reach only the 29.

Results
-------

=================================  ==============  ==============  ==============
Figure                             top-route-22    top-eco-01      top-eco-02
=================================  ==============  ==============  ==============
Order of the repairs               setup, hold     setup, hold,    slew, setup,
                                                   slew            hold
Cells new or resized               172             244             243
Cells swapped in place             543             544             543
Nets routed again                  375             477             476
Router violations at the end       0               0               0
Setup at SS, extracted             -55.9 ps        -101.2 ps       -56.0 ps
Hold                               +9.1 ps         +9.2 ps         +9.1 ps
Pins over the slew limit           91              1               1
=================================  ==============  ==============  ==============

With the slew repair after setup repair, its buffers fell on the scan's
paths and took 45 ps of setup. Before it, setup repair made up for them.
The pin left, ``load_slew498006/A`` at 321.3 ps, is on a net that did not
miss when the list was taken.

A third scratch run (``top-eco-03``) added a second setup repair after the
first, free to take cells of other outlines but still adding no buffers. It
changed no cell: the first repair had reached -53.3 ps before routing, on
the decode's field clock gate enable and ``ahead_blocked_loaded``, and
sizing alone gains nothing more there. What is left needs buffers or the
RTL.

A fourth (``top-eco-04``) let that second repair add buffers as well. It
reached +10.3 ps before routing, with 10,895 buffers and 20,973 cells
resized, 20.9% of the cells changed or swapped in all, but 34,940 nets had
to be routed again and detailed routing left 134 violations (87,177 after
its first pass), so the flow's extraction refused the result. Buffering
within reach of the router needs a far smaller share, such as a repair of
the worst ends only.

Why it is not in the flow of this landing: the whole sign-off of the top
(``top-signoff-05``) was already running on ``top-route-22`` when this was
found, and it takes over four hours, so the landed flow is the one that
run judges. To take it up: lay the ECO stage out again at six threads,
list the nets within a few percent of the limit too, and run the top's
whole sign-off on the result.
