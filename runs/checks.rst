The project's own checks
========================

Each check below was run on the design and on a damaged copy, and failed on
the copy. The damaged copies were made in build folders and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - on the design
     - damaged copy and what it reported
   * - floorplan and scan targets
     - ``make check-floorplan``
     - all targets met (place-2)
     - bank 5 turned, ``tlm_valid`` moved to the north edge and one chain
       cut: 5 failures, exit 2
   * - placed design
     - ``make check-placed``
     - pass (place-2)
     - grid vias over bank 5 removed and bank 6 moved onto it: macro
       overlap, DPL-0033 and PSM-0069 (unconnected VDD on both SRAMs)
   * - constraints that match nothing
     - ``make check-logs``
     - pass (place-2)
     - an SDC naming a missing pin: STA-0363 and STA-0473 found, exit 1
   * - four-state control outputs after reset
     - ``make xprop``
     - ``XPROP PASS``
     - resets removed from ``ixia_frame``: ``tag_ready`` unknown at
       431,750 ns, ``XPROP FAIL``, exit 1
   * - scan shift through every chain
     - ``make scan-sim``
     - ``SCAN PASS`` on place-2, 9 chains
     - a link cut, a scan enable tied to 0, a closed clock gate, and a flop
       moved between domains: ``SCAN FAIL``, exit 1, each; a missing and a
       truncated netlist also fail
   * - pin vias of the flight stepping, met1 spacing
     - ``flow/flight_vias.py`` (``met1_faults``), in ``make flight``
     - no fault left on release 1.3's patch of the flight stepping
     - a via pad 15 nm from a wire of its own net with nothing between them:
       ``met1 0.015 um from a``; the same gap half filled, and a gap at a
       corner, also fail; a full fill passes
   * - the flight patch's mapped logic against its functions
     - ``flow/flight_derive.py``, in ``make flight``
     - passes on release 1.4's base (rel-5)
     - on the placed database of a CI check at a4db52b, the status load
       built from ``request`` and ``acknowledge_seen``, as before the ring's
       mend: ``the mapped status load differs from its function``, exit 1

The four-state check runs the RTL from an all-unknown start in Icarus after
both resets, through one frame, an empty frame and a ring capture. The scan
check shifts a distinct sequence through each chain in shift mode with
Verilator (two-state, zero delay), so it tests the chain function and each
chain's clock domain, not the shift timing, which the ``shift`` mode of
sign-off times.
