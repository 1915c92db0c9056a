Bank group, first full-size placement
=====================================

Run ``bg-place-01`` took the bank group from the RTL of commit a54f7ec
through synthesis, floorplan, power grid and placement with
``make RTL_DIR=... place``, the RTL being an export of that commit. It is
timed at SS, 0.63 V, 100 C with the functional constraints, their
uncertainty and derates, and ideal clocks. Figures that pass through the SRAM
rest on its typical-only view with a 10% derate, so they are estimates.

Results
-------

==============================  ===================
Figure                          Value
==============================  ===================
Synthesized cells               25,141 (4,618 flops, 8 SRAMs)
Synthesized Vt mix              15% LVT, 72% RVT, 13% SLVT
Core                            150.012 x 76.140 um
Utilization at the floorplan    55.98% (target 56%)
Placed cells                    27,783 and 1,914 taps
Placed area with SRAMs          6,928 um2 (61.3% of the core)
Placed SLVT share               12.1% (limit 32%)
Scan                            16 chains, 283 to 289 flops
Setup WNS / TNS                 -113 ps / -3.515 ns, 435 endpoints
Hold WNS, ideal clocks          -6.7 ps
Trial global route              0 overflow, 32.6% of tracks used
==============================  ===================

The early sign-off run on ``placed.def`` passed lock, placement (taps),
constrained and sdc, and failed exceptions because the two
``set_case_analysis`` lines had only a one-word label above them. Commit
b8ffb3b gave them their reasons, and the same DEF then gave::

    PASS  exceptions   3 of 3 items passed, 185 s
    PASS  constrained  19 of 19 items passed, 185 s
    PASS  sdc          20 of 20 items passed, 188 s
    figures: timed_endpoints=21308 exceptions=4 excepted_endpoints=32
    SIGNOFF PARTIAL lds_bank_group (not signed off): 5 passed

Failing paths
-------------

The misses fall into three groups, all set by the logic between registers
rather than by the placement.

============================================  =========  ============  ==========
Endpoints                                     Count      TNS (ns)      Worst (ps)
============================================  =========  ============  ==========
``u_bank_to_lane`` slice registers            308        -2.105        -16
SRAM ``wd_in``                                56         -0.944        -113
``u_bank_to_lane`` select registers           56         -0.272        -12
bank bypass, read valid, operand, FP32 stage  12         -0.167        -61
SRAM ``ce_in``                                3          -0.027        -13
============================================  =========  ============  ==========

The worst path runs from a captured grant to the SRAM write data. The 5-bit
``grant_lane_q`` of a bank is decoded and buffered to about 1,400 gates that
sit in all 32 lane columns across the partition, and 518 ps are gone before
the data terms start::

    grant_lane_q[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       68.3   68.3 v
    _25430_/Y (OR2x2_ASAP7_75t_SL)                        41.7  127.0 ^
    rebuffer945/Y (BUFx3_ASAP7_75t_SL)                    60.6  187.5 ^
    rebuffer946/Y (BUFx4f_ASAP7_75t_L)                    57.6  245.1 ^
    rebuffer947/Y (BUFx3_ASAP7_75t_SL)                    93.4  338.6 ^
    _25487_/Y (OR2x2_ASAP7_75t_SL)                        60.9  399.5 ^
    rebuffer1562/Y (BUFx3_ASAP7_75t_SL)                   61.0  518.1 ^
    _27061_/Y (AND4x1_ASAP7_75t_L)                        78.8  825.4 ^
    _28102_/Y (AO222x2_ASAP7_75t_L)                      106.2 1020.1 v
    g_bank[1].u_bank.g_macro[1].u_sram.u_macro/wd_in[3]          1023.7 v
    slack (VIOLATED)                                             -113.4

The same select reaches ``bypass_q`` (-61 ps) and, through the granted row
bit, ``ce_in`` (-13 ps).

Every slice register and many bank registers use the ``rst_n`` pin itself as
their synchronous reset. The pin arrives at 693 ps, and its tree of nine
buffers to several hundred registers ends 16 to 20 ps late::

    rst_n (in)                                             4.3  697.3 ^
    rebuffer2285/Y (BUFx2_ASAP7_75t_SL)                   34.1  903.0 ^
    _44534_/Y (OA21x2_ASAP7_75t_SL)                       40.1  943.1 ^
    g_bank[2].u_bank.bypass_select_q$_SDFF_PP0_/D                945.5 ^
    slack (VIOLATED)                                              -19.6

The slice registers meet their setup by 94 ps from the banks, so only the
reset is late there.

The read-modify-write and FP32 paths start at the bank's ``read_valid_q``,
which selects the operand between the two SRAMs and the bypass. Its QN
drives the operand multiplexers of both ALUs through one inverter and one
buffer and reaches them at about 300 ps, later than the SRAM data (240 ps),
so the select and not the SRAM sets these paths.

Requested RTL changes
---------------------

These go to the bank group's RTL, since the placement cannot recover them:

1. Capture the grants as one-hot lane selects, one register per bank and
   lane, so that each lane column decodes nothing and the select tree
   disappears. The decode from the pins fits in the 297 ps that the
   input budget leaves.
2. Register ``rst_n`` once inside the partition, in a few copies by region,
   and reset the slice and bank registers from those copies.
3. Copy ``read_valid_q`` (or the operand select) for each half word, so that
   the select reaches the multiplexers with the SRAM data.

Checks
------

``make check-floorplan`` passed all items on this run. To show that it fails
on a bad input, one macro of a copy of the DEF was turned to R180
(``build/check_bad/placed_r180.def``); the check then reported::

    FAIL macro g_bank[0].u_bank.g_macro[0].u_sram.u_macro: R180 at (1.080, 17.280), FIXED
    FAIL bank pairs face a shared channel: channels -16.72, -16.72, -16.72 um
    check_floorplan: 2 items failed

and ended with exit code 1.

Not checked
-----------

Clock tree, routing, DRC and the fast corner were not run. Hold is shown with
ideal clocks only. The shift mode was timed only by the early sign-off run,
before the chains were known to it.
