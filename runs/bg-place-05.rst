Bank group, reset registered at the pin
=======================================

Run ``bg-place-05`` repeats ``bg-place-01`` on commit 87f5f12, where the bank
group registers ``rst_n`` once before it fans out (commit 7d9b545), the second
of the changes that ``bg-place-01`` asked for. Flow and settings are
unchanged. Timing is at SS with ideal clocks, and figures through the SRAM
are estimates on its typical view.

Results
-------

==============================  ===============  ===============
Figure                          bg-place-01      bg-place-05
==============================  ===============  ===============
Synthesized cells               25,141           25,247
Flops                           4,618            4,619
Utilization at the floorplan    55.98%           56.06%
Placed cells                    27,783           27,911
Placed SLVT share               12.1%            8.6%
Setup WNS                       -113 ps          -11 ps
Setup TNS                       -3.515 ns        -0.020 ns
Failing endpoints               435              2
Hold WNS, ideal clocks          -6.7 ps          -6.8 ps
Trial global route overflow     0                0
Tracks used                     32.6%            36.1%
==============================  ===============  ===============

With the second placement seed the same netlist gave -9 ps on one endpoint,
so the result holds across the spread seen in ``bg-place-02``.

Remaining paths
---------------

The reset paths and the slice registers are gone. Both failing endpoints are
SRAM write data behind the grant select of bank 0, the path of request 1 in
``bg-place-01``. The select decode and its buffers still take 444 ps::

    grant_lane_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       76.1   76.1 v
    rebuffer1789/Y (BUFx3_ASAP7_75t_L)                    78.5  444.4 ^
    _30266_/Y (AND5x1_ASAP7_75t_R)                       115.8  689.5 ^
    _30808_/Y (AO222x2_ASAP7_75t_L)                      123.8  918.3 v
    g_bank[0].u_bank.g_macro[1].u_sram.u_macro/wd_in[16]          921.4 v
    slack (VIOLATED)                                              -11.1

The one-hot grant capture would take most of that time off, and it would
also give the clock tree and the ECO to 1.05 GHz room that this path does
not have now. Repair after the clock tree may close the 11 ps, but not the
40 ps that 0.952 ns will ask of it.

The trial global route now places its tightest spot at the north edge
(44.5, 75.2 um), and 23% of the die is above what detailed routing can fill
there. The 1,637 north pins sit 92 nm apart, so that edge is the first place
to watch when the partition is routed.

Not checked
-----------

Clock tree, routing, DRC, hold at the fast corner and the shift mode after
stitching were not run. The floorplan check passed every item.
