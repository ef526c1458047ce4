Closure round: slew at the SRAM write pins
==========================================

closure-2 (commit 52d69cf) left 12 pins over the slew limit and 2 over
capacitance at ss in sign-off. The worst, lane 7's ``addr0[0]`` at 2.549 ns
against 1.5, hung on ``load_slew6587``, a clkbuf_1 that the round's own
repair had placed by the bank's registers to drive the 580 um route around
the macro to the pin (104.6 fF against 81.5). The round's log shows why:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The round read the extracted parasitics of the routed nets, and every net
that its repair made had none, so the repair saw the new net without wire.
The other misses were SRAM mask and address pins on the edge that faces the
die edge (port 0), reached from the read edge around the macro.

Changes, both in ``flow/eco_closure.tcl``:

1. Each SRAM input pin more than 150 um from its driver
   (``CLOSURE_PIN_REACH``), or each group of such pins on one net, gets a
   buf_4 of its own; and a second repair pass reads every net from placement
   before the reroute.
2. For a pin on the edge that faces the die edge, that buffer stands at the
   corner of the side channel and the strip along that edge, on the driver's
   side, and not at the pin.

Both runs started from route-4's routed database (commit 8d9ef2d), six
threads each, and were judged with ``signoff run --only`` on their databases.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - buffers
     - electrical
     - antenna
     - slack
   * - closure-3
     - 664362d (change 1)
     - 287 write, 71 read
     - pass, 19 of 19
     - 1 net fails
     - not run (flow's own report: setup +0.519, hold +0.054 ns)
   * - closure-4
     - a147b42 (changes 1 and 2)
     - 287 write, 71 read
     - pass, 19 of 19
     - pass
     - pass, setup +0.643, hold +0.070 ns

In closure-3 the buffer for bank 0's write pins stood at the pins in the
north strip, and its input net ran 420 um along the strip on met1, straight
onto the buffer's gate:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net6564 on met1 at
     lane[0].bank/memory/closure_write_buffer_626663/A (ratio 1189.80, at most 400.00)

The repair had put a diode beside the gate, but the router joined it to the
net through met2, so the met1 run stayed on the gate alone, and the repair
does not try a net that has a diode again. With change 2 the run along the
strip hangs on the buffer's output, whose diffusion protects it; the three
antenna rounds of closure-4 inserted 71, 2 and 1 diodes and ended with none
left.

closure-3 took 56 minutes and closure-4 about the same, each sharing the
machine with another run.
