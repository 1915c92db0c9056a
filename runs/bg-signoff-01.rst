Bank group, first routed sign-off
=================================

Run ``bg-signoff-01`` took the bank group at partition RTL fc5ed41 and flow
commit d8951ca from synthesis through the new clock tree and routing stages
with ``make route-lds_bank_group abstract``, and then ran every check with
``signoff run signoff/lds_bank_group.toml -j 8`` on ``final.def`` and
``final.gds``. The whole run took 21 minutes. Figures that pass through the
SRAM rest on its typical-only view with a 10% derate, so they are estimates.

Flow results
------------

The clock tree is built from LVT buffers with its wires estimated on M5. The
eight macros are taken off the clock before the tree is built and are then
each given a BUFx12f driven from the net above the nearest register leaf
buffer, so that they are clocked with the registers around them. The
constraints are read again once the tree is built, so that the port delays
count from the mean register arrival.

==========================  ==========  ==========  ============  ==========
Stage                       Setup WNS   Setup TNS   Hold WNS      Overflow
==========================  ==========  ==========  ============  ==========
Placement, ideal clocks     -5.6 ps     -5.6 ps     -9.9 ps       0
Clock tree, after repair    +7.7 ps     0           +5.2 ps
Global route, after repair  +11.7 ps    0           +5.1 ps       0
Routed, extracted           +12.9 ps    0           -9.0 ps
Sign-off, SS                +17.4 ps    0           -1.2 ps func,
                                                    -59.9 ps shift
==========================  ==========  ==========  ============  ==========

The tree reaches its sinks in 200 to 215 ps at SS, inside the partition's
250 ps budget, with 15.6 ps of skew by the tree builder's own count. The
detailed router ended with no violation after 14 iterations. The routed
partition holds 32,103 cells at 64.3% utilization, 6.6% of them SLVT, with
334,713 um of signal wire.

Sign-off verdict
----------------

::

    FAIL  electrical   10 of 13 items passed, 202 s
    FAIL  slack        32 of 36 items passed, 203 s
    FAIL  coverage     1 of 3 items passed, 416 s
    FAIL  mutants      0 of 2 items passed, 1098 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL lds_bank_group (not signed off): 23 passed; failed:
    coverage, mutants, slack, electrical, record

Placement, grid, macros, routing, drc, lvs, parasitics, clocks, sdc,
constrained, exceptions, power and ir passed. The static drop is 4.67 mV
(0.67%, limit 1.0%), and the power at the workload is 55.8 mW, of which 46.9
mW are the eight macros.

Failing items
-------------

=========================  ================================  =====================
Item                       Figure                            Cause
=========================  ================================  =====================
slack hold/shift/SS        -59.9 ps, 19 endpoints            scan inputs not repaired
slack hold/shift/TT, FF    -45.9 ps and -39.9 ps             scan inputs not repaired
slack hold/func/SS         -1.2 ps, 3 endpoints              routed clock skew
electrical slew, SS        32 SE pins at 358 ps (limit 320)  scan_en tree
electrical port_buffers    43 inputs reach logic directly    no input buffer
coverage lines, branches   56% and 41% (limit 90%)           gated blocks unreached
mutants all, control       7 of 30 and 11 of 20 caught       testbench checks
record                     no row in runs/signoff.csv        no recorded run
=========================  ================================  =====================

The shift-mode hold misses all start at ``scan_in`` ports. The functional
constraints cut the scan inputs, so the flow's hold repair never saw them,
although the shift mode times them with a minimum delay of zero. The first
flop of a chain sits on a late branch of the tree::

    0.1851 ^ g_capture[0].data[89]$_DFF_P_/CLK     (reference register)
    0.1876 v g_capture[3].data[238]$_DFF_P_/SI
    0.2255 ^ g_capture[3].data[238]$_DFF_P_/CLK
    0.2475   data required time
   -0.0599   slack (VIOLATED)

The three functional misses are pass inputs to the ``g_capture[3]``
registers, whose routed clock arrives about 50 ps after the reference
register. The flow's own extraction showed them at -9 ps.

The slew misses are the ``scan_en`` tree at the ``g_capture[3]`` flops. Case
analysis holds ``scan_en`` out of the repair after the tree, and the hold
buffers around those flops lengthened its wires. The 43 unbuffered inputs
(the grants and some ``pass_data`` bits) drive gates directly, because the
hold repair put no cell on their nets.

Next fix
--------

The flow is changed to repair hold with the scan inputs timed as the shift
mode times them, to buffer the ``scan_en`` tree after hold repair, to put a
buffer behind every input that reaches logic, and to repair hold on the
global routes with a 12 ps margin, above the 9 ps that the routed clock took
away. Coverage and mutants are for the testbench and the RTL. No
``always_ff`` block clocked through ``lds_clock_gate`` counts as reached
(``rtl/lds_bank.sv`` lines 108, 122, 173 and 192), and the surviving mutants
lie in the FP32 adder, sign extension, the comparand register and the bank's
operation decode. The record check needs a run with ``--record`` once the layout
is final.

Not checked
-----------

The abstract was written but not read by the top in this run. The LEF and
Liberty views are not compared with flat timing of the two levels.
