Top, the long-wire slew pin
===========================

On ``top-route-23`` the sign-off command's electrical check finds one pin
over the 320 ps slew limit, ``rebuffer733441/A`` at 336.6 ps (SS), where
the ECO stage's own timing reads 299.8 ps (``top-timing-23``). This record
follows that pin to a change of the ECO stage (commit 86ff98f). Every run
below is the ECO stage on the routed database of ``top-route-23`` at six
threads, into a scratch folder, unless it says otherwise.

Cause
-----

The net, ``net491334``, runs 198.7 um from ``load_slew491334`` (``BUFx6f``,
SLVT) in the spine at (272, 148) um to ``rebuffer733441`` in the south
return channel at (273, 57) um, over a partition. Its parasitics agree in
sum between the stage's extraction and the sign-off's (4,292 and 4,350 ohm,
45.5 and 45.9 fF), but not in form: the stage's has 102 resistors of at most
50 ohm, the sign-off's 73, one of them 1,125 ohm. The layout tool's timer
reads 336.6 ps at the pin from the sign-off's parasitics and 299.8 ps from
its own, with the same netlist and constraints, so the difference is the
extraction alone. The stage's extraction gives the same figures on a
database read back from the final DEF, with the kit's via resistances set
on the cut layers, and with one thread. The sign-off runs its extraction
in OpenROAD (``openroad -threads 1``), the flow in the layout tool.

Runs
----

================  ==========================================  =====  ====  ===========================
Run               Change                                      Setup  Hold  Slew (stage)
================  ==========================================  =====  ====  ===========================
top-route-23      the landed stage                            +3.17  +7.72 none over
top-eco-25        slew repair on wires of 150 um or more over  -2.59  +5.74 none over
                  88% of the limit, ahead of the setup repair
top-eco-26        the same repair after the hold repair        +1.92  +7.72 none over
top-eco-27        after routing, a buffer halfway along each   +3.17  +7.72 3 pins, worst 342.7 ps
                  such net of one load
top-eco-28        after routing, the nets routed again at      +3.17  +7.72 4 pins, worst 467.1 ps
                  twice the width and spacing on M4 to M7
top-eco-29        after routing, a ``BUFx16f`` of the same Vt  +3.18  +7.72 none over
                  for each buffer that drives such a net
================  ==========================================  =====  ====  ===========================

Setup and hold are the stage's own, at SS and the worse of SS and FF, in
ps. ``top-eco-26`` to ``-29`` are commits 7c0ba74 (run again by ``make`` on
a copy of the build folder, with the same DEF) and scratch versions of
86ff98f, ``top-eco-29`` being 86ff98f itself.

- ``top-eco-26``: the repair buffered 10 of the 11 nets it was given, and
  left ``net491334`` as it was, since its own estimate of that routed wire
  stayed within the limit. The setup repair ran as before, but the
  routing of the buffered nets moved the worst path by 1.3 ps.
  ``top-timing-24`` (``signoff run --only parasitics,slack,electrical``,
  43 minutes)
  then read setup -0.25 ps at the enable of
  ``u_scan.u_decode.u_fields_gate``, hold +6.6 ps, and the same pin at
  336.6 ps. Flat timing (+1.92 ps), scan shift, four-state reset, SLVT
  (31.3%), insertion (590.2 ps), spread IR (1.02%, 1.19%) and equivalence
  passed on it. Not taken.
- ``top-eco-27``: the halfway point of these nets lies over a partition,
  so each buffer was legalized beside its driver and only added a stage.
- ``top-eco-28``: with the wider rule the router took longer routes on
  lower layers: ``u_return.south_running[2265]`` rose from 5,149 to
  8,335 ohm.
- ``top-eco-29``: the list held 12 nets; 10 drivers were ``BUFx6f`` and
  became ``BUFx16f``, and two ``OR2x6`` kept their cells. The 20 nets of the
  sized drivers were routed again with no violation. The setup and hold
  repairs, and the late SLVT swaps, ran as on ``top-route-23``.

The layout tool's timer on the sign-off's parasitics of ``top-route-23``,
with the drivers of three of these nets resized in place (wires as they
were)::

    pin                 BUFx6f  BUFx12f  BUFx16f  (ps, SS)
    rebuffer733441/A    336.6   314.7    309.2
    _079021_/A          316.5   293.4    288.4
    rebuffer733345/A    295.3   280.4    276.9

Result: top-route-24
--------------------

``make route-taurage_lds abstract-taurage_lds THREADS=6`` at commit
86ff98f, on a copy of the build folder of ``top-route-23``, redid the ECO
stage alone and wrote the DEF of ``top-eco-29`` byte for byte, and so did
the same target at commit e7c55f6, which routes the stage's
changed nets through the procedure that the 1.05 GHz stage uses. That layout
is ``top-route-24``: the route stage of ``top-route-23`` and this ECO stage.
Its figures:

- ``top-timing-25`` (``signoff run --only parasitics,slack,electrical -j
  2``, 49 minutes): slack passes in both modes at SS, TT and FF, setup
  +1.9 ps and hold +6.5 ps. The electrical check finds no pin over any
  limit; it failed only on the pending row of the slew pin, which is now
  removed.
- The stage's own timing: setup +3.18 ps, hold +7.72 ps, no pin over the
  slew, capacitance or fanout limits, no router violation. 3,938 of 172,914
  cells new or resized (2.28%) and 8,787 swapped in place, as on
  ``top-route-23``, then 10 drivers sized and 74 cells swapped to SLVT after
  routing.
- ``make checks``: no control output unknown after reset, 168 chains of at
  most 311 flops shifted (16 of at most 289 per partition), SLVT 31.3% at the
  top and 12.6% in the partition, insertion at most 590.2 ps, flat timing
  +2.97 ps setup and +20.81 ps hold at SS and +252.22 and +6.47 ps at FF,
  and spread IR drop 1.017% on VDD and 1.186% on VSS.
- ``make equivalence-taurage_lds``: the final netlist is proved equal to the
  RTL (``EQUIVALENCE PASS taurage_lds``).

Not run on ``top-route-24``: the sign-off's placement, macro, grid, routing,
DRC, LVS, IR, power, corner and audit checks. The whole run
``top-signoff-08`` judged ``top-route-23``, which differs from it in the 10
sized drivers and the routes of their 20 nets.

The 1.05 GHz stage on top-route-24
----------------------------------

``make eco105-taurage_lds THREADS=4`` on ``top-route-24`` (``top-eco105-09``)
stopped with an error: its first routing left 4 of 13 router violations after
three rounds of routing their nets anew, extraction refused the layout
(RCX-0577), the routed sizing pass then sized 1,166 cells on placement
estimates, and the stage's SLVT guard stopped it at 32.41%, after a second
pass had routed clean. Its timing on that pass's extraction read setup
-12.7 ps and hold +6.4 ps. Commit b739a9b gives the
rounds of routing anew six tries, and makes the 1.05 GHz stage stop with the
count of violations rather than size on estimates.
