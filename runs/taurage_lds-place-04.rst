Top, decode matrices from offsets
=================================

Run ``top-place-14`` places the top on the RTL of commit ``bf760de`` with
the flow of ``eaf7763``, at SS with ideal clocks, 5% OCV and the
functional constraints, on the partition's routed abstract.

Cause
-----

Commit ``4488868`` read the head's slot table entry from the pin register
instead of the ``req_slot`` pin, as the plan requires of every input. The
base then came from a 16-way table read in the decode cycle, and fed the 32
address adders ahead of the lane-pair comparators. A CI trial of ``404025d``
placed the top at -79.5 ps on ``u_input.pin_slot`` through the table, an
adder and a comparator to ``u_scan.u_decode.own_hazard_q``.

Fix
---

Two lanes of one request meet in a bank, macro or dword exactly when their
offsets plus the base's byte position do, because the rest of the base is
common to both and the sums wrap modulo 65536. The matrices now compare the
offsets' dword indices, each incremented when its byte offset and the
base's two low bits carry. Only those two table bits stay ahead of the
comparators. An induction-based equivalence proof of the old and new
decode module covered its 9,477 register inputs and outputs, and failed
once with the carry dropped. The twelve testbench runs pass.

Results
-------

===================  ==============  ==============
Figure               CI trial        top-place-14
                     (404025d)       (bf760de)
===================  ==============  ==============
Setup WNS, placed    -79.5 ps        -7.2 ps
Setup TNS, placed    not kept        -48 ps
Synthesized cells    66,633          68,391
Placed cells         not kept        156,692 (taps left out)
===================  ==============  ==============

The worst placed path still starts at the table's select, but now runs
through the byte carry (``MAJx3``) and the fan-out of each lane's dword
index to its 31 comparators::

    u_input.pin_slot[3]$_DFF_P_/QN                     55.0
    _105544_/Y (MAJx3_ASAP7_75t_SL)                   318.7
    rebuffer554039/Y (BUFx4f_ASAP7_75t_L)             664.8
    u_scan.u_decode.load_dword_q[56]$_DFF_P_/D        926.5
    slack (VIOLATED)                                    -7.2

Fifteen endpoints fail, all ``load_dword_q``, ``own_hazard_q`` and
``far_blocked`` registers of the decode cycle. Placement is within 1% of
the period, which the trial netlist's target of about -50 ps allows. The
worst broadcast path ends at ``u_group7/pass_row[207]`` and the worst
return path starts at ``u_group3/slice_data[996]``; both meet.

Not improved
------------

The trial global route of this run still overflows: 55,484 tracks at round
10, 29,708 when it stopped at round 23, 26% of the die over its capacity,
worst at (371.6, 288.4) um in the north return channel. Its slack on the
global routes is -750 ps. The return channels are worked on separately, as
recorded in the top's routing runs. Hold at placement reads -6.6 ps on
``u_input.pin_data[956]`` with ideal clocks.
