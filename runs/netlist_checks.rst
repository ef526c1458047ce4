Logic checks ahead of routing
=============================

The logic checks of sign-off were run on the globally routed database of
route-3 (commit c717dc1) through a scratch configuration that named that
database as the final one, so that their faults showed before detailed
routing.

The first attempt could not read the layout's netlist:

.. code-block:: text

   ERROR: Cannot add cell `\scan_enable_branch_0' because a signal with the
   same name was already created

The scan stitch script named each ``scan_en`` buffer after the net it drives,
which a Verilog netlist cannot hold. The script now names the buffers apart
(commit 8d9ef2d), and the flow was started again from placement as
route-4. For the check below, the 384 buffers were renamed in a copy of the
route-3 database.

.. list-table::
   :header-rows: 1

   * - check
     - result on the route-3 netlist
   * - gatesim
     - every run passes on the synthesized and the layout netlist, from three
       random starts and from all ones
   * - equiv
     - pass, with ``scan_en`` and ``scan_mode`` at 0
   * - rtl
     - pass; one of 32,447 points (``ring.status_hold[12]``) rests on 20,000
       random cycles
   * - structure
     - pass, one constant output listed (``tlm_data[31]``)
   * - crossings
     - pass in ``func``; ``shift`` only shifts the chains and was not searched

These results are from a database that was not routed in detail, so they
stand in for the final figures only until the final database is checked.
