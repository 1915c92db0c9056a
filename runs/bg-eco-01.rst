Bank group, routing margins and the ECO stage
=============================================

Run ``bg-eco-01`` rebuilds the bank group from synthesis to GDS and abstract
on the partition RTL of ``bg-signoff-02``, with ``make route-lds_bank_group
abstract``, and adds an ECO stage between routing and GDS. Only slack,
electrical and clocks were run at sign-off (``--only
slack,electrical,clocks``). Figures that pass through the SRAM rest on its
typical-only view with a 10% derate, so they are estimates.

Cause
-----

``bg-signoff-02`` left three misses. Rebuilt at eaf7763, the same layout gave
the same figures::

    fail setup/func/SS: -0.000662 ns (at least 0), pass_data[153] to
    g_capture[0].data[153]$_DFF_P_/D; 1 of 9626 endpoints miss
    fail slew/func/SS: 47 pins over; worst g_capture[3].data[73]$_DFF_P_/SE
    0.4021 ns (at most 0.32)
    fail port_buffers: 16 ports meet logic with no buffer or pad between:
    scan_out[0], scan_out[10], ...

The flow read that setup path at +14.1 ps where sign-off read -0.7 ps. With
the sign-off parasitics loaded into the flow the path read +8.2 ps, so about
6 ps come from the extraction (22.5 fF against 21.4 fF on the input buffer's
wire) and 9 ps from the reference register of the port delays. The flow
times both corners in one session and sign-off one corner at a time, so each
picks a different register, and sign-off's saw the clock 9 ps later.

Fix
---

* The routing stage repairs setup with a 20 ps margin.
* After its hold repair, it repairs slew with ``scan_en`` free and a 10%
  slew margin, then repairs hold once more behind the new buffers.
* Each scan output gets a BUFx2 placed on the last flop of its chain, right
  after stitching.
* The routing stage now ends at ``routed.odb``. The new ECO stage
  (``flow/lds_bank_group/eco.tcl``, ``make eco-lds_bank_group``) times it on
  extracted parasitics at both corners, and repairs only what misses its
  margins: slew (10%), setup (20 ps, sizing up and buffering only) and hold
  (5 ps). It legalizes the changed cells around the locked ones, takes the
  wires off every net whose pins changed or moved, routes them again, fills
  the rows and writes ``final.odb``, ``final.def`` and ``final.v``.

A first ECO trial repaired hold with the routing stage's 12 ps margin. It
changed 1,777 cells (4.8%) and padded 543 ends that met hold, and setup on
the pass inputs fell from +18.5 ps to +12.2 ps. Each repair of the ECO is
therefore called only where its margin is missed.

The abstract was checked and left as it is. Each corner is written in its
own session with only that corner's libraries read (15 SS, FF or TT files in
each log), from ``abstract.sdc``, which holds no ``set_driving_cell``. It
now reads the database of the ECO stage. The first entry of the clock to
``slice_data[0]`` table is 253 ps in the slow view, 152 ps in the fast one
and 188 ps in the typical one.

Results
-------

Sign-off (``so1`` in the build folder) passed every item of the three
groups. It failed only on the three rows of ``signoff/pending`` that no
longer cover a miss::

    fail pending/slew/*: nothing fails under the pending row
    lds_bank_group:electrical:slew/*: remove the row
    PASS  clocks       10 of 10 items passed, 1458 s
    figures: period_ns=0.99 setup_slack_ns=0.028732 hold_slack_ns=0.0061

The rows are removed with this run. The clocks check gives 197 ps of
insertion at SS, 43 ps of skew, 30 ps of port skew and 37 ps of clock slew.

=============================  ===============  ===============
Figure                         bg-signoff-02    bg-eco-01
=============================  ===============  ===============
Setup WNS, global route        +13.7 ps         +21.7 ps
Hold WNS, global route         +11.9 ps         +12.0 ps
Overflow, global route         0                0
Setup WNS, routed (flow)       +13.2 ps         +18.5 ps
Hold WNS, routed (flow)        +9.3 ps          +10.5 ps
Cells changed by the ECO                        62 of 37,145 (0.17%)
Nets routed again by the ECO                    155
Router violations              0                0
Setup WNS, final (flow)        +13.2 ps         +20.4 ps
Setup WNS, sign-off func SS    -0.7 ps          +28.7 ps
Hold WNS, sign-off             +10.0 ps (FF)    +6.1 ps (FF)
scan_en slew misses            47, 402 ps       0
Unbuffered ports               16 scan outputs  0
Cells (taps and fill aside)    34,268           35,234
Utilization (flow)             65%              66%
SLVT share                     7.6%             12.6%
=============================  ===============  ===============

The ``bg-signoff-02`` column at global route is the flow's own log of that
run. Sign-off reads hold at every corner. The worst is a pass input at FF,
``pass_data[95]`` to ``g_capture[0].data[95]``, at +6.1 ps, against +10.5 ps
in the flow. Sign-off now reads setup 8 ps better than the flow, the reverse
of ``bg-signoff-02``, because its reference register moved with the new
layout. The scan shift simulation (``make check-scan-lds_bank_group``)
passes through the buffered outputs, 16 chains of at most 289 flops. The
SLVT share rose with the setup margin and stays well under 32%.

Not checked
-----------

Only slack, electrical and clocks were run. DRC, LVS, IR drop, power,
equivalence of the ECO's netlist, coverage and mutants were not run on this
layout. The top has not read the new abstract yet.
