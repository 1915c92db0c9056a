Top whole sign-off of top-route-24, on a rebuilt machine
=========================================================

Rebuild
-------

The build folder was empty on a new machine. ``make route-lds_bank_group
abstract eco105-lds_bank_group eco105-abstract`` and then ``make
route-taurage_lds abstract-taurage_lds`` (six threads, commit 66b58bd, whose
layout inputs are those of e7c55f6) rebuilt both levels in about 35
minutes: the partition in about 15, the top from synthesis to its abstract
in 20. The top's ECO stage repeats the figures of ``top-route-24`` (setup
+3.18 ps, hold +7.72 ps, no router violation), and the own checks repeat
theirs on the rebuilt layouts (``make -k checks``): no unknown control
output, 168 chains shifted, SLVT 31.3% and 12.6%, insertion at most
590.2 ps, flat timing +2.97 ps setup at SS and +6.47 ps hold at FF, and
the spread IR drop 1.017% on VDD and 1.186% on VSS.

``bg-signoff-08``
-----------------

``signoff run signoff/lds_bank_group.toml -j 4 --record`` on the rebuilt
partition, beside the top's flow, ended ``SIGNOFF PASS`` with 27 checks
passed in 2,201 s. Its 16 figures equal those of ``bg-signoff-07``
(setup +20.94 ps, hold +7.78 ps, 56.691 mW), so ``runs/signoff.csv`` did
not change. Its report stayed in ``build/signoff/lds_bank_group`` for the
top's run.

``top-signoff-09``
------------------

``signoff run signoff/taurage_lds.toml -j 8 --record`` on ``top-route-24``,
from a detached checkout of commit 66b58bd whose build folder is the rebuilt
one, with ``bg-signoff-08``'s report in ``build/signoff/lds_bank_group``,
from 03:30 UTC. The 1.05 GHz runs of ``runs/taurage_lds-eco105-02.rst`` and
the own checks ran beside it until 06:50, each with the kernel's
out-of-memory preference set on it. The main process was seen at 25.4 GB.

Every check that ended by 08:20 passed, but IR, which is open on its
``tool:`` row (``runs/excerpts/taurage_lds-signoff-09.txt``):

- Passed: lock, size, design, bench, structure, coverage, RTL and netlist
  equivalence, placement, gate simulation, mutants, grid, macros,
  electrical (no pin over a limit, the slew pin of ``top-route-23`` gone),
  parasitics, slack (36 of 36, in both modes at SS, TT and FF), corners,
  crossings, power (each partition with the 56.69 mW of its own run), DRC
  (on 519 of the die's 2,592 windows, at 10,104 s), the exception, clock,
  constraint and SDC audits (at 14,603 s) and LVS (at 16,377 s).
- Open on its pending row: IR, 3.36% on VDD (23.5 mV at ``u_group7``) and
  3.77% on VSS (26.4 mV at ``u_group4``), as ``top-ir-24`` read.
- Not ended at 08:20: routing, levels and the verdict. The routing check
  ended at 16,258 s in ``top-signoff-08``, 2,240 s after its LVS.

Hand-off
--------

``make handoff THREADS=4`` on the rebuilt layouts built the top's 1.05 GHz
ECO (``top-eco105-10``'s figures again) and abstract, and collected 2.5 GB
of views: ``build/handoff/LEVEL`` for the base and
``build/handoff/eco105/LEVEL`` for the revision, each with GDS, LEF, three
Liberty views, netlist, SPEF, both modes' constraints, pins and manifest.
Pins and shift constraints are the same in both revisions, and the
functional constraints differ only in the period. With the revision top's
SPEF taken away, the collection failed and named that file.

The floorplan check, now run on the top in CI, passes on the rebuilt
placed top: outline 720 x 360 um (2:1), channels of 8.964 um between
partitions, R0 and MX rows, 3,015 ports on the west edge on M4 and M6,
M1 to M7, and 40 top chains of 277 to 311 flops. A copy of the placed DEF
with ``u_group1`` moved 4 um east failed it on a 12.964 um channel.
