Top, spine density and register fences
======================================

Runs ``top-place-05`` to ``top-place-10`` follow run 04 (see the record of
the first top placements) and look at where the placer puts the scan unit,
the port registers and the merge registers. Timing is at SS, 0.63 V, 100 C
with the functional constraints and ideal clocks, on the partition's
placement-stage abstract, so the cross-level figures are estimates. The
scan unit's RTL changed between several of these runs, so the synthesized
netlist is given with each run, and only runs on the same netlist are
compared directly.

Results
-------

=============  ==========  ============  ========  ==========  ==========  ============
Run            Top cells   Change        WNS (ps)  TNS (ns)    Overflow    WNS on global
               synthesized                                                 routes (ps)
=============  ==========  ============  ========  ==========  ==========  ============
top-place-04   78,728      spine 30%     -50       -2.919      181,750     -761
top-place-05   78,728      spine 10%     +37       0           19,395      -710
top-place-06   changed     + port and    -562      -999        stopped
                           merge fences
top-place-07   changed     output        -52       -10.128     29,824      -830
                           registers
                           fenced
top-place-08   71,509      port          -66       -15.330     11,091      -793
                           registers
                           fenced
top-place-09   71,180      + merge       stopped in global placement
                           fence
top-place-10   71,180      port          -53       -0.803      9,300       -846
                           registers
                           fenced
=============  ==========  ============  ========  ==========  ==========  ============

Overflow is in tracks after 10 rounds of the trial global route.

Spine at 10% (run 05)
---------------------

With the spine capped at 10% until legalization, the placer moved the decode
logic out of the spine (4,435 against 8,674 um\ :sup:`2`) into the strip and
the west end of the south return channel. On the same netlist as run 04 the
slack at placement went from -50 to +37 ps, TNS to zero, and the trial global
route's overflow fell from 181,750 to 19,395 tracks. Every partition's
broadcast and return path meets at placement (worst +56 and +71 ps, both to
the far partitions).

The remaining overflow sat in the return channels (70%), mostly between
x = 300 and 400 um. The merge registers had gathered there, halfway along
the die (median x = 292 um), and each one takes slices from both rows, so
half of the 8,192 slice wires crossed between the rows through the plain
channel at x = 374 to 384 um. The return output registers stood at a median
x of 155 um, far from their pins.

Port register fence (runs 06 to 08)
-----------------------------------

The registers at every functional port, with the inverter between a register
and an output pin, are now kept within 12 um of the west edge by an
inclusive region (3,757 cells). Run 06 also fenced the merge registers into
the strip at mid-height, which pushed the scan loop apart: slack before
repair was -1,984 ps, on ``own_hazard_q`` to ``far_blocked``, and -562 ps
after it, so that fence was dropped. Run 07 fenced the output registers
alone, and the input registers were then pushed as far as x = 307 um. Run 08
fences both. Its placement keeps every port register at its pin and spreads
the strip evenly (46% of the strip), at -66 ps and -15.3 ns, with the lowest
overflow so far (11,091 tracks). Its worst paths end at the decode's
``ahead_hazard`` registers and at the far partitions' pins:

==========  ==============  ===========
Partition   Broadcast (ps)  Return (ps)
==========  ==============  ===========
u_group0    +196.0          +62.5
u_group1    +222.4          +180.3
u_group2    +135.2          +204.7
u_group3    -6.8            +51.0
u_group4    +169.7          -3.0
u_group5    +272.7          +33.5
u_group6    +139.0          +42.6
u_group7    +4.0            -14.7
==========  ==============  ===========

Merge register fence (run 09)
-----------------------------

To stop the slices crossing between the rows in the middle of the die, run
09 kept the merge registers in the west 80 um of the spine. Global placement
did not settle: after 460 rounds its overflow still swung between 0.15 and
0.29, its routing estimate put the top 1% of the die at 1.55 to 1.80 times
the target, and its own worst slack was -1.35 to -1.72 ns. The run was
stopped and the fence dropped. Run 10 is run 08's setup on run 09's netlist.

Run 10 in detail
----------------

==============================  ====================================
Figure                          Value
==============================  ====================================
Setup WNS / TNS                 -52.8 ps / -0.803 ns
Hold WNS, ideal clocks          -6.6 ps
Placed cells                    170,350 and 12,395 taps
Placed cell area                20,319 um\ :sup:`2`
Utilization outside partitions  13.8% of 147,416 um\ :sup:`2`
Strip                           9,288 um\ :sup:`2`, 44.5% of the strip
SLVT share                      22.7% (limit 32%)
Trial global route              9,300 tracks over, 32.8% of the die over 100%
WNS / TNS on global routes      -846 ps / -825 ns
==============================  ====================================

The worst path runs from the input register ``u_input.pin_data[977]`` at the
west edge to ``u_scan.u_decode.data[977]``. Every broadcast path meets (worst
+7.3 ps, to ``u_group3``), and the return from ``u_group3`` misses by 1.7 ps.
Of the overflow, 65% is in the return channels and 20% over the partitions,
most of it between x = 300 and 400 um, where the merge registers still
gather (median x = 284 um).

Global routes
-------------

Every run so far loses 700 to 830 ps on the trial global route. The
detours around the overflow put 30 to 70 fF on single repeater stages, and a
buffer that drives one of them takes up to 357 ps, as on this return path of
run 05::

    u_group4/slice_data[349] (lds_bank_group)                107.0  107.0 v
    load_slew547453/Y (BUFx6f_ASAP7_75t_L)         70.4 fF    68.1  417.4 v
    load_slew547457/Y (BUFx3_ASAP7_75t_L)          31.3 fF   357.3  774.7 v
    ...
    _087523_/Y (OR5x1_ASAP7_75t_SL)                           84.1 1630.5 v
    u_return.merge_data[349]$_DFF_P_/D                          0.8 1631.3 v
    slack (VIOLATED)                                                -710.0

Timing on the global routes will not be worth reading until the overflow is
gone.

Proposed fixes
--------------

The broadcast and the return meet on the placement estimate and miss by 600
to 850 ps on the trial global route, where the overflow sends them round
detours. The overflow now comes from the return, so the fixes start there.

1. Merge each row in its own return channel. With a merge register for each
   row at the west end of its channel (2 x 1,024 data bits and the side
   band) and the OR of the two rows in front of the output register, the
   latency stays at edges 6 and 7. The edge-6 path then runs at most about
   600 um, from the pin of lane 31 of ``u_group3`` or ``u_group7`` (x = 695
   um) to x = 55 um, inside one channel, and the 115 um climb to mid-height
   moves into the edge-7 cycle, which has the whole period for it. No slice
   crosses between the rows, which removes the traffic behind 65% of run
   10's overflow. It costs about 1,066 flops (390 um\ :sup:`2` of SDFHx1)
   and 1,024 OR2 cells. The cheaper form, the OR of each row kept as its own
   module through synthesis with the merge register at mid-height of the
   strip, leaves the merge fence that pushed the scan loop apart in run 06.
2. Keep one broadcast trunk for each bit. Launch registers copied per row
   would raise the 2,049 spine wires to about 3,650, beyond the roughly
   2,470 horizontal tracks that the 72.9 um spine gives with M4 and M6 at
   70% and M2 at 30%. The launch registers already stand at the west end of the spine
   (median x = 140 um), and on the placement estimate the farthest
   broadcast meets by 7 ps through sized repeaters.
3. Make room for the top's logic. At 71,000 to 79,000 cells it is 2.6 to
   2.9 times the 27,000 of the specification, and the 60 um strip holds
   only 9,288 um\ :sup:`2` of it at 44.5%. Either the decode's lane-pair
   registers and logic shrink, or the outline grows: a 2:1 die of about
   760 x 380 um would give a strip of about 120 um with the same rows.

Not checked
-----------

Clock tree, routing, hold at the fast corner, scan shift timing and the early
sign-off run were not run on the top.
