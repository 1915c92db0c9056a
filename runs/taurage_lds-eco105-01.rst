Top, 1.05 GHz timing ECO, first rounds
======================================

Runs ``top-eco105-01`` to ``top-eco105-08`` are the first rounds of the
0.952 ns ECO of ``taurage_lds``. Each starts from the final database of
``top-route-23``, the landed 1.01 GHz top, and times the partition through
the Liberty views of its own 1.05 GHz layout (``bg-eco105-04``), which
``make eco105-abstract`` writes one corner a session from the patched
partition constraints. The top's constraints are the frozen ones with the
period at 952 ps. The setup uncertainty stays at 29.7 ps, the locked limit,
and the port budgets stay in ps. Runs 01 to 07 are the command of ``make
eco105-taurage_lds`` for ``flow/taurage_lds/eco105.tcl`` at four threads,
run into a folder of its own, ``build/eco105/runs/NAME``, and run 08 is
that make target itself, into ``build/eco105/taurage_lds``. Figures that pass
through an SRAM rest on its typical-only view with a 10% derate, so they
are estimates.

Cause
-----

A timing-only run on the final database and parasitics of
``top-route-23``, with the partition's 1.05 GHz views, reads::

    measure: setup at slow, WNS -34.81 ps, TNS -3193.19 ps
    measure: hold at slow, WNS 20.81 ps, TNS 0.00 ps
    measure: setup at fast, WNS 195.58 ps, TNS 0.00 ps
    measure: hold at fast, WNS 7.72 ps, TNS 0.00 ps

No pin is over the slew, capacitance or fanout limits with ``scan_en``
free, and SLVT is 31.3% of 161,641 cells. The 306 ends that miss setup at
SS fall into four families.

==================  ====  ==========  ========  ==========================================
Family              Ends  Worst (ps)  TNS (ps)  Ends and start points
==================  ====  ==========  ========  ==========================================
Request decode      161   -33.2       -1,522    ``load_dword_q``, ``own_hazard_q``, ``row``
                                                and ``dropped`` of ``u_scan.u_decode``,
                                                from ``u_input.read_slot`` and
                                                ``u_slots.slot[*].base``
Conflict scan loop  40    -34.7       -636      ``ahead_blocked_loaded``,
                                                ``pending_loaded`` and five more registers
                                                of ``u_scan.u_scan``, and the enables of
                                                ``u_fields_gate`` and ``u_launch_gate``
Pass broadcast      32    -34.8       -402      the partitions' ``pass_bank``,
                                                ``pass_served``, ``pass_data``,
                                                ``pass_byte`` and ``pass_row`` pins
Return merge        73    -19.4       -633      ``u_return.*_merge_data``, from the
                                                partitions' ``slice_data`` pins
==================  ====  ==========  ========  ==========================================

The decode's late paths end in RVT and LVT cells (``AO32x1_R`` at 66 ps,
``OR5x2_L`` at 74 ps), which the 1.01 GHz stage had no reason to swap. The
scan loop and the clock gate enables are SLVT end to end already, from the
1.01 GHz stage's swaps. The clock reaches the enable of
``u_scan.u_decode.u_fields_gate`` at 306.9 ps, against about 500 ps at the
scan's capture flops, and its ``ICGx8DC`` cell asks for 68.2 ps of setup
against about 20 ps at a flop, so the 22 cells from a launching flop to
the enable have about 240 ps less than a path into a flop. The worst
broadcast, to ``u_group7/pass_bank[13]``, starts at an RVT flop of 79 ps
from clock to QN and runs 586 ps from its clock pin to the partition pin
through an inverter and 10 buffers.

Fix
---

The stage takes out the hold buffers on paths under 20 ps of setup where
hold keeps 15 ps without them, as the 1.01 GHz stage does (873 of 895).
Setup is then repaired in two rounds. A round swaps the RVT cells of the
late paths to LVT until none is left, which the SLVT limit leaves free,
then runs the setup repair with every cell and net off the failing paths
held, swaps the paths that still miss to SLVT, and swaps SLVT cells with at
least 60 ps of setup slack back to LVT, keeping 40 ps, until the share is
at 31.9%. After routing and extraction, the cells of each path within 3 ps
of missing are sized up one at a time, each taking the larger or faster
cell of its function that gains most without taking hold below 10 ps, and
their nets are routed again. Hold is repaired only where it misses, as in
the 1.01 GHz stage. The nets at any router violation are routed anew up to
three times. The repair's pricing for this stage stands in a hook of the
layout tool (``tools/hooks/eco_repair.tcl``).

The runs led to these changes:

- ``top-eco105-01`` (the stage of commit d4bbbf1): trim, RVT to LVT in
  three passes, a repair in LVT alone, SLVT swaps. The repair stopped after
  24 cells (RSZ-9933, further steps gained less than they cost).
- ``top-eco105-02`` (scratch on 3f72b80): two rounds, the repair with all
  threshold voltages and the pricing hook, SLVT recovery ahead of the
  swaps. Detailed routing left 7 violations at the strip's corner beside
  ``u_group0``, near (81.9, 142.0) um, one round of routing those nets anew
  left 5, and extraction then refused the layout (RCX-0577), so it has no
  timing.
- ``top-eco105-03`` (scratch on 3f72b80): as 02, with up to three rounds of
  routing anew. The repair used the share, so every SLVT swap of the rounds
  was taken back.
- ``top-eco105-04`` (commit cb6fcd4): the SLVT swaps ahead of the recovery,
  and sizing of each late path before routing.
- ``top-eco105-05`` (commit 3852113): a routed pass that sizes the paths
  still within 3 ps and routes their nets again.
- ``top-eco105-06`` (scratch on 3852113): no sizing before routing, two
  routed passes. A sized register stayed locked over its neighbour, because
  the database escapes the brackets of register names and the script
  compared names, and the placement check stopped the run.
- ``top-eco105-07`` (commit cf548cb): as 06, with the sized cells
  matched as database objects.
- ``top-eco105-08`` (commit cf548cb): ``make eco105-taurage_lds THREADS=4``
  with the start layouts given as made (``-o``). Its DEF is identical to
  that of ``top-eco105-07``, and the target streamed the GDS with the
  partition's 1.05 GHz GDS, in 16.3 minutes in all.

Results
-------

Setup, TNS (both at SS) and hold (the worst of SS and FF) are the stage's
own timing on its extraction, in ps, and Ends the ends that miss setup. DRC
is the router's violations at the end, and Changed the cells added,
removed, resized, swapped or moved against the 174,609 cells of the
1.01 GHz final layout without its fill. SLVT is the share of the cells that
have a threshold voltage, 161,641 at the start. Min is the run time in
minutes at four threads, all runs within 6.1 GB.

==============  =====  ======  =====  ====  ===  =============  =====  ====
Run             Setup  TNS     Hold   Ends  DRC  Changed        SLVT   Min
==============  =====  ======  =====  ====  ===  =============  =====  ====
top-route-23    -34.8  -3,193  +7.7   306   0    --             31.3%  --
top-eco105-01   -29.3  -212.7  +7.7   17    0    2,465 (1.41%)  31.6%  6.3
top-eco105-02   --     --      --     --    5    5,088 (2.91%)  31.9%  11.7
top-eco105-03   -15.3  -49.9   +6.4   7     0    5,101 (2.92%)  31.9%  8.8
top-eco105-04   -15.4  -48.5   +6.5   6     0    5,332 (3.05%)  31.9%  10.7
top-eco105-05   -15.4  -39.6   +6.5   5     0    5,343 (3.06%)  31.9%  13.0
top-eco105-06   --     --      --     --    7    --             --     10.6
top-eco105-07   -13.3  -14.8   +6.3   2     0    5,221 (2.99%)  31.9%  12.8
top-eco105-08   -13.3  -14.8   +6.3   2     0    5,221 (2.99%)  31.9%  16.3
top-eco105-09   --     --      --     --    0    --             32.4%  --
top-eco105-10   -12.4  -19.6   +6.3   4     0    5,231 (3.00%)  31.9%  19.5
==============  =====  ======  =====  ====  ===  =============  =====  ====

No run left a pin over the slew, capacitance or fanout limits. Global
routing ended each run with 3 to 22 gcell edges one track over the
capacity that its adjustment leaves, each with real tracks free, as
``top-route-23`` did with 11. ``top-eco105-07`` is the best result, and
``top-eco105-08`` repeats it through make. It
added 618 cells, removed 873, resized 1,092, swapped 2,633 in place and
moved 437, and its two routed passes sized 41 and 11 cells and routed 94
and 25 nets with no violation. The design area is 117,667 um\ :sup:`2`
against 117,620 um\ :sup:`2` at the start, and the own SLVT check reads
its DEF so::

    VT SHARE PASS: SLVT 51482 of 161386 cells, 31.9%, limit 32%

The ends that still miss in ``top-eco105-07``::

    u_scan.u_decode.u_fields_gate.u_icg/ENA              -13.3
    u_scan.u_scan.ahead_blocked_loaded[18]$_DFF_P_/D     -1.5

The enable of ``u_fields_gate`` is the worst end in every run, from -34.7
ps to -13.3 ps, with every cell on its path SLVT and most of them sized.
Sizing on the layout of ``top-eco105-03`` without routing took it only to
-14.0 ps, so the sizes, Vt swaps and buffers that the ECO may use are
close to their end on this path. The loop's other ends and the broadcast
move by 5 to 10 ps from one run to the next with the routing of the
repaired nets, which is why sizing before routing gained nothing. In
``top-eco105-05`` the worst broadcast, to ``u_group7/pass_bank[17]``, ran
through an inverter and 18 BUFx12f cells that the repair strung along the
spine, 608.5 ps from clock pin to partition pin. In ``top-eco105-07`` the
broadcast meets setup, its worst pin at +3.0 ps.

``make equivalence-taurage_lds`` with the netlist of ``top-eco105-07``
(``LAST_NETLIST_taurage_lds``) proves it equal to the RTL, with
``scan_en`` held at 0 and the eight partitions compared at their pins::

    equivalence: EQUIVALENT (exit 0)
    EQUIVALENCE PASS taurage_lds

``make eco105-flat-timing`` on ``top-eco105-08``, with the partition's
1.05 GHz netlist and parasitics on each copy, reads the stage's setup
figure and meets hold at both corners, the input paths included::

    flat slow setup slack -13.29 ps: FAIL, not listed in pending as flat_timing_setup_slow
    flat slow hold slack 20.73 ps: pass
    flat fast setup slack 214.15 ps: pass
    flat fast hold slack 5.99 ps: pass

The insertion check on the revision's two databases (``make
BUILD=build/eco105 check-insertion``) reads the clock tree as before::

    INSERTION PASS: max 590.2 min 519.8 mean 545.4 ps over 49446 sinks, limit 650 ps

Open and unchecked
------------------

- Setup at SS still misses by 13.3 ps at the clock gate enable of
  ``u_fields_gate`` and by 1.5 ps at ``ahead_blocked_loaded[18]`` in the
  stage's own timing. No sign-off run has judged the revision, and the
  flow's figures are not sign-off's. On ``top-route-22`` sign-off's
  extraction read the layout 0.5 ps worse than the flow.
- The frozen check was not run, so the count of changed cells is the
  stage's own (2.99%).
- The top's IR drop, the scan shift and the four-state reset check were
  not run on the revision. The GDS was streamed but not checked.
- Flat timing fails on setup, with the same -13.3 ps, and no pending row
  excuses it, since its key is shared with the 1.01 GHz top's check.
- ``make eco105-taurage_lds`` was run with ``-o`` on the 1.01 GHz final
  layouts and the partition's ECO, which this build folder holds as copies.
  Without them make would try to lay the partition out again from
  synthesis, since the 1.01 GHz stages are not in this folder.
- The partition views rest on the ECO layout of ``bg-eco105-04``, copied
  from its own build folder, and were not rebuilt from the partition's
  1.01 GHz layout. Their slow-corner run reads setup -2.4 ps inside the block
  on its own extraction, where sign-off read +10.4 ps.

On top-route-24
---------------

``top-route-24`` (``runs/taurage_lds-eco-03.rst``) gives ten long wires of
the 1.01 GHz top a ``BUFx16f`` driver, so the 1.05 GHz stage starts from
a slightly different layout. ``make eco105-taurage_lds THREADS=4`` at
commit 86ff98f (``top-eco105-09``) stopped: three rounds of routing the
violation nets anew left 4 of 13, extraction refused the layout, the first
routed pass sized 1,166 cells on placement estimates, and the SLVT guard
ended the stage at 32.41%. With six rounds and no pass on estimates
(commit b739a9b), the same target at commit e7c55f6 (``top-eco105-10``)
routed clean in the sixth round (13, 14, 3, 4, 6, 2, 0 violations), sized
40 and 5 cells in its two routed passes, and ends at setup -12.4 ps on four
ends::

    u_scan.u_decode.u_fields_gate.u_icg/ENA              -12.4
    u_scan.u_scan.ahead_blocked_loaded[18]$_DFF_P_/D     -6.3
    u_scan.u_scan.ahead_blocked_loaded[22]$_DFF_P_/D     -0.8
    u_scan.u_scan.ahead_blocked_loaded[3]$_DFF_P_/D      -0.1

It has no pin over the slew, capacitance or fanout limits, SLVT is 31.9% in
the stage's count, and 5,231 of 174,609 cells changed (3.00%). ``make
eco105-equivalence-taurage_lds`` proves its netlist equal to the RTL, and
``make eco105-flat-timing`` reads setup -12.37 ps and hold +20.63 ps at SS,
+213.74 and +5.45 ps at FF. The stage took 19.5 minutes within 5.7 GB. It
needed all six rounds of routing anew, so it is close to failing on any
change of its start layout. The DEF of the 1.01 GHz top that it started
from is the one of commit 86ff98f.

Probe of the field clock gate
-----------------------------

A timing-only session on the final database and parasitics of
``top-eco105-08`` (scratch, no layout change) looked at the gate whose
enable is the worst end. ``u_scan.u_decode.u_fields_gate.u_icg`` is an
``ICGx8DC`` whose clock arrives at 349.9 ps (SS) and which clocks 1,587
registers through two ``BUFx16f`` and four more levels. The worst path
out of those registers has -0.03 ps of setup at SS, so their clock cannot
come later, and the gate cannot be clocked later from the tree.

The cells of the ``DC`` family ask for 58 to 140 ps of setup at the enable
in the SS tables, and ``ICGx3`` to ``ICGx5`` for 36 to 89 ps. Each swap
below replaced the gate alone, on the same wires::

    Cell        Enable slack  Gated clock  Worst setup  Worst hold (SS, FF)
    ICGx8DC     -13.29        377.3        -13.29       +20.73, +6.34
    ICGx5p33DC  -12.66        384.7        -12.66       +12.55, +6.34
    ICGx5       +11.74        390.1        -17.37       +5.89, +4.62
    ICGx4       +11.87        394.5        -23.68       -0.36, +2.37
    ICGx3       +13.42        404.1        -36.67       -13.24, -3.31

An ``ICGx5`` meets the enable with 11.7 ps to spare but drives the two
``BUFx16f`` 12.8 ps later, which the registers' own paths do not absorb.
Two ``ICGx5`` gates each driving one ``BUFx16f`` would share the load; a
session that added the second gate by netlist edits gave no usable figure,
because the new nets had no extracted wires. The fix stays open: a cloned
gate, placed and routed in the ECO stage, or an enable computed a cycle
earlier in the RTL, which is a change after freeze.
