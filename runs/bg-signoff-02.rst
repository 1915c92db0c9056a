Bank group, hold and port repairs
=================================

Run ``bg-signoff-02`` repeats ``bg-signoff-01`` at flow commit 7f50c84 on
the same partition RTL (fc5ed41), with the fixes that run asked for. Hold
repair now times the scan inputs as the shift mode does, every input port
that reaches logic gets a BUFx2, the ``scan_en`` tree is repaired after the
hold repair of the clock tree stage, and hold is repaired on the global
routes with a 12 ps margin. Only slack, electrical and clocks were run
(``--only slack,electrical,clocks``), from an export of the committed tree,
because the working tree holds an empty ``tb/pending`` beside
``signoff/pending`` and sign-off then stops with "there are two lists of open
items".

Results
-------

==========================  ===============  ===============
Figure                      bg-signoff-01    bg-signoff-02
==========================  ===============  ===============
Routed cells                32,103           34,268
Utilization (flow)          64%              65%
Router violations           0                0
Setup WNS, sign-off SS      +17.4 ps         -0.7 ps
Hold WNS, sign-off          -59.9 ps         +10.0 ps
scan_en slew misses         32, 358 ps       47, 402 ps
Unbuffered ports            43 inputs        16 scan outputs
Clocks check                pass             pass
==========================  ===============  ===============

The 1,605 input buffers also serve as hold delay, so the global-route stage
added 2,133 hold cells against 1,206 before. The one setup miss is a pass
input behind its buffer and hold cells::

    fail setup/func/SS: -0.000662 ns (at least 0), pass_data[153] to
    g_capture[0].data[153]$_DFF_P_/D; 1 of 9626 endpoints miss

The ``scan_en`` tree is repaired at the clock tree stage, but the hold cells
of the global-route stage crowd the ``g_capture[3]`` flops afterwards, and
their SE pins reach 402 ps against 320 ps. The scan outputs are driven by the
last flop of each chain.

Next fix
--------

Repair the ``scan_en`` tree again after the global-route hold repair, buffer
the scan outputs with the inputs, and keep a setup margin of about 10 ps in
the global-route repair. Then run the whole sign-off again.

Not checked
-----------

The other checks were not run on this layout. The abstract was rewritten
from it but not read by the top.
