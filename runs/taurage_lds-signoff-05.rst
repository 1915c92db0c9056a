Top sign-off runs on top-route-23 and top-route-24
==================================================

``top-signoff-08``
------------------

``signoff run signoff/taurage_lds.toml -j 8 --record`` on ``top-route-23``
(the configuration and pending list of commit 7d7dad7), from 13:22 to
17:53 UTC,
with the scratch ECO runs and the partial runs below beside it, each
started with the kernel's out-of-memory preference set on it.

It ended ``SIGNOFF FAIL`` with 27 checks passed
(``runs/excerpts/taurage_lds-signoff-08.txt``):

- Passed: lock, size, design, bench, structure, coverage, RTL and netlist
  equivalence, gate simulation, mutants, placement, crossings, grid,
  parasitics, slack (setup +2.0 ps, hold +6.5 ps, in both modes at SS, TT
  and FF), corners, macros, DRC (on 519 of the die's 2,592 windows), the
  exception, clock, constraint and SDC audits (within 3.2 h), LVS,
  routing and goals. Power and IR passed too, but on figures that do not
  count (below).
- Open on its pending row: electrical, the one slew pin
  ``rebuffer733441/A`` at 336.6 ps (SS) and 322.0 ps (TT) in both modes,
  which ``top-route-24`` mends.
- Failed: levels, ``lds_bank_group: no run of its own has judged this
  GDS``, because the partition's report of ``bg-signoff-07`` was not in
  this build folder.

The routing check ended at 16,258 s, and the main process was seen at
12.6 GB while it ran.

The build folder of this run held no sign-off report of the partition, so
the power and IR checks counted each ``lds_bank_group`` with only what its
Liberty and ``power.macro_mw`` state::

    note: the power of lds_bank_group is only what Liberty and power.macro_mw
    state, if anything, so power and IR drop are estimates

The IR check then read 0.78% on VDD and 0.81% on VSS (5.49 and 5.68 mV,
93.7 mW in all) and passed, with the note that nothing failed under the
``tool:`` row. Those figures leave out the partitions' 453.5 mW, so they are
no evidence for the top's drop; ``top-signoff-07`` counted each partition
with the 56.69 mW of its own run and read 4.30% and 4.78% on
``top-route-22``. The power check's pass is void for the same reason. The
next whole run must find the partition's report at
``build/signoff/lds_bank_group``, as ``make signoff`` leaves it.

Partial runs on top-route-24
----------------------------

``top-route-24`` is ``top-route-23`` with ten long-wire drivers sized by the
ECO stage of commit 86ff98f (``runs/taurage_lds-eco-03.rst``). Each run below
has its own ``--out`` folder and reads the layout that ``make`` built at
commit e7c55f6.

- ``top-timing-25``, ``--only parasitics,slack,electrical -j 2``, 15:10 to
  15:59 UTC: slack passes in both modes at SS, TT and FF (setup +1.9 ps,
  hold +6.5 ps), and no pin is over a slew, capacitance or fanout limit
  (``runs/excerpts/taurage_lds-timing-25.txt``).
- ``top-layout-24``, ``--only placement,macros,grid -j 2``, 16:40 to
  16:55 UTC: all three pass (``runs/excerpts/taurage_lds-layout-24.txt``).
- ``top-ir-24``, ``--only power,ir -j 4``, 17:07 to 18:07 UTC, with the
  partition's report of ``bg-signoff-07`` at ``build/signoff/lds_bank_group``:
  the power check counts each partition with 56.69 mW and passes.
  The IR check, with the partitions' current counted, reads 3.36% on VDD
  (23.5 mV at ``u_group7``) and 3.77% on VSS (26.4 mV at ``u_group4``)
  against 1.5%, and stays open on its ``tool:`` row; in all 547.3 mW. With
  the feed rows every 50 um that is less than the 4.30% and 4.78% of
  ``top-route-22`` with rows every 60 um, and still far above the own
  check's 1.02% and 1.19%, which spreads each partition's current along its
  pins (``runs/excerpts/taurage_lds-ir-24.txt``).

Not run on ``top-route-24``: DRC, LVS, routing, corners, the audits and the
function checks. Its DEF differs from that of ``top-route-23`` in the ten
drivers and the routes of their 20 nets.
