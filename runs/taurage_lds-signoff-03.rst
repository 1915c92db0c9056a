Top sign-off runs on top-route-17 and top-route-22
==================================================

Three runs of the sign-off command on the top in this round. None reached a
whole verdict.

``top-audit-01``
----------------

``signoff run signoff/taurage_lds.toml --only clocks,sdc,exceptions,constrained
-j 4``, on the layout of ``top-route-17`` with ``patience = 9``, started at
22:29 UTC. Extraction ended at 22:40 and the timing of both modes at three
corners at 23:26. The audit step then ran in one process a mode, on one core
each, at about 5.5 GB each. By 00:57 it had passed once over the 2,885 ports
of the top, and by 01:37 it had covered 518 of them (functional mode) and
838 (shift mode) in a second pass, with no verdict yet, when it was stopped
to make room for ``top-signoff-06``. At that pace the audit step needs about
4.5 h, and a whole run of the top, with its DRC and routing checks, well
over six hours. The
early run of the same SDC, exception and constraint checks on the placed top
takes under ten minutes and passes (CI).

``top-signoff-05``
------------------

``signoff run signoff/taurage_lds.toml -j 9 --record`` on ``top-route-22``,
started at 23:48 UTC. About 25 minutes in, the kernel's out-of-memory killer
ended its main process, which held 16 GB. Beside it ran two scratch ECO
stages, the CI function lane, the partition's 1.05 GHz sign-off and
``top-audit-01``, which together filled the 47 GB. Before it ended it
passed design, size, bench, structure, coverage, crossings, placement,
RTL and netlist equivalence and gate-level simulation
(``runs/excerpts/taurage_lds-signoff-05.txt``).

``top-signoff-06``
------------------

``signoff run signoff/taurage_lds.toml --only
routing,lvs,parasitics,slack,electrical,corners,power,ir,grid,macros,levels
-j 9``, on ``top-route-22``, started at 01:38 UTC.
Memory in use on the machine peaked at 30 GB, with two check builds beside it.

It passed grid (1,940 s), macros, power and corners, and found every one of
the top's loaded nets extracted, so the parasitics row of pending went.
Setup misses at SS by 56.4 ps: 196 of 37,609 ends, by 3.893 ns in all, the
worst from ``u_group7/slice_data[462]`` to
``u_return.north_merge_data[462]``, the return path from the farthest
partition, beside the conflict scan's paths that the flow's ECO stage
reports at -55.9 ps. TT, FF and hold are met in both modes. Slew misses on
73 pins at SS, the worst ``u_scan.u_scan.u_launch_gate.u_icg/SE`` at 622 ps,
most of them scan enable pins of ``u_scan``; the port buffers that
``top-signoff-04`` asked for are there. The routing check's first pass, over
the west 33 um of the die, listed 56 rule markers (27 end-of-line
keep-out, 12 minimum width, 8 metal spacing, 6 corner spacing, 3 end-of-line
spacing), but the check passed in the end (10,204 s), with no open or
short. LVS passed (7,836 s),
so its pending row went. Static IR drop failed: 4.30% on VDD, 30.1 mV at
``u_group3``, and 4.78% on VSS, 33.4 mV at ``u_group4``, against 1.5%
(6,811 s); ``top-signoff-04`` had passed it on ``top-route-15``, and the
cause was not looked into in this round. Levels passed, since
``bg-signoff-07`` judged the partition GDS that the top reads. With routing
and levels passing, their pending rows went. The run ended ``SIGNOFF FAIL``
at 04:48 UTC, on its IR drop, on the slack and slew misses, and on the rows
for LVS, parasitics, routing and levels that it found nothing under; DRC
and the audits were left out (``runs/excerpts/taurage_lds-signoff-06.txt``).
