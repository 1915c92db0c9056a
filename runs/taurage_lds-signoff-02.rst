Top, whole sign-off run to its verdict
======================================

Run ``top-signoff-04`` is ``signoff run signoff/taurage_lds.toml -j 9
--record`` on the layout of ``top-route-15`` (RTL d2cca69, flow 5d4d899),
with the partition views of the same build. It took 4 hours 27 minutes,
about an hour of it in the routing check, and ended ``SIGNOFF FAIL``. The
lines that it printed are in ``runs/excerpts/taurage_lds-signoff-04.txt``.

==========================  ========  =========================================
Checks                      Verdict   Cause
==========================  ========  =========================================
lock, size, design, bench,  pass
structure, coverage, rtl,
equiv, gatesim, mutants,
crossings, placement,
power, grid, macros,
corners, ir, goals
slack                       open      setup -173.7 ps at SS in both modes, 281
                                      ends, ``u_scan.u_decode.bank`` to
                                      ``u_scan.u_scan.ahead_blocked_loaded``;
                                      hold meets (+7.4 ps)
electrical                  open      49 pins over the slew limit at SS, and
                                      ``req_valid`` and ``rst_n`` meet logic
                                      without a buffer
parasitics, routing, lvs    open      one open net (``net712886``) and the
                                      router's 31 shorts
drc                         open      spacing rules at the strip's corner
clocks, sdc, exceptions,    failed    the clock audit ran past its 60 minutes
constrained                           on one core and was still writing its
                                      table
levels                      failed    the partition GDS of the build had been
                                      written again after ``bg-signoff-05``
==========================  ========  =========================================

Fixes that follow
-----------------

* The top's configuration now allows the audits nine times the usual time.
* A partition whole run must judge the same GDS that the top reads, so the
  partition runs whole on a build before the top does.
* The router's shorts are down to one on the flow's current layout
  (``top-route-17``), on which no whole run has been made.

Not looked at in this run: the audits' own findings, since none ended.
