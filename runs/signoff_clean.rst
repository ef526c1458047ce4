Sign-off from a clean checkout
==============================

``make signoff`` rebuilds every stage from the committed files, runs the
closure round, the four-state check, the floorplan and scan target check and
the scan shift simulation, and then ``signoff run signoff/ixia_sfp.toml -j 6
--record``. It ran in a fresh clone of the repository with an empty
``build/``.

clean-4
-------

A fresh clone at commit 8149bd4, which hashes the stage inputs by relative
name, ran ``make signoff NUM_CORES=8`` with an empty ``HOME`` in one
invocation (2 hours 7 minutes) and ended ``SIGNOFF OPEN`` with 28 checks
passed and mutants open. The same clone was then brought to commit d0dc233,
whose bench adds the cycle-exact frame end and reset tests of
runs/mutants.rst and whose sign-off configuration takes its shared part from
``signoff/ixia_sfp.common.toml``. ``make signoff`` again found every stage's
inputs unchanged by content, so the closed database is the one built from
the clean checkout, and the own checks and the sign-off ran again in 26
minutes:

.. code-block:: text

   XPROP PASS
   check_floorplan: all targets met
   SCAN PASS
   OPEN  mutants      1 of 2 items passed, 991 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN ixia_sfp (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record

The goals include the outline's die area (4,969,748 um2 against at most
4,970,000). Every figure equals clean-3's, and the recorded
``runs/signoff.csv`` is unchanged by the run. The mutants check still
catches 25 of 30 with the new tests, as the record of the three attempts
found.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 61
   * - floorplan
     - 58
   * - placement
     - 466
   * - clock tree
     - 161
   * - routing
     - 3,018
   * - final report and GDS
     - 245
   * - closure round, with its report and GDS
     - 2,139
   * - four-state check, floorplan check, scan simulation, sign-off
     - 1,537 (second invocation)

clean-3
-------

A fresh clone at commit 447d5bd ran ``make signoff NUM_CORES=8`` in one
invocation, from 19:16 to 21:20 (2 hours 4 minutes), beside clean-1's second
invocation for its first hour. Before its sign-off step, the clone was
brought to commit c63aecd, which changes only ``signoff/pending`` (the
electrical row removed) and no stage input.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 972 s
   SIGNOFF OPEN ixia_sfp (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 61
   * - floorplan
     - 62
   * - placement
     - 426
   * - clock tree
     - 167
   * - routing
     - 2,772
   * - final report and GDS
     - 242
   * - closure round, with its report and GDS
     - 2,195
   * - four-state check, floorplan check, scan simulation, sign-off
     - about 1,490

Every figure of its report equals clean-1's but the RTL simulation time, so
the figures, paths and congestion below hold for both. Afterwards ``make
handoff`` in the same clone found every stage's inputs unchanged and wrote
the nine hand-off views in 43 s.

clean-1
-------

The clone started at commit 664362d (``make signoff NUM_CORES=8``, 17:08 to
18:18). Every stage to GDS completed; the closure round stopped in its global
route with GRT-0029 on a probe_p_8 that its repair had chosen, since the
round did not set the platform's dont-use cells. With that fixed (commit
447d5bd), the same clone ran ``make signoff NUM_CORES=7`` again (19:16 to
20:19): every stage before the closure round reported its inputs unchanged
by content, and the round, the checks and sign-off ran.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 72
   * - floorplan
     - 69
   * - placement
     - 484
   * - clock tree
     - 176
   * - routing
     - 3,049
   * - final report and GDS
     - 279
   * - closure round, with its report and GDS
     - 2,393
   * - four-state check, floorplan check, scan simulation, sign-off
     - about 1,370

Sign-off ended as follows:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 207 s
           fail pending/*: nothing fails under the pending row ixia_sfp:electrical: remove the row
   OPEN  mutants      1 of 2 items passed, 870 s
   SIGNOFF FAIL ixia_sfp (not signed off): 27 passed; failed: electrical; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record

Every slew, capacitance and fanout item passed in both modes at every
corner; the one failed item is the stale pending row, which commit a192e37
removed. The mutants check is open at 25 of 30 (bar 26), as listed in
signoff/pending. Own checks: ``make xprop`` passed, ``check-floorplan``
passed, and ``scan-sim`` shifted all nine chains (10,615 flip-flops) of the
closed database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss / tt / ff
     - +0.516 / +2.911 / +4.152 ns
   * - setup slack, shift, ss
     - +6.578 ns
   * - hold slack, func and shift, worst (ff)
     - +0.101 ns
   * - clock latency at ss, skew, port skew
     - 4.23 ns, 0.64 ns, 0.23 ns
   * - clock slew at tt
     - 113.6 ps (at most 150)
   * - power on the sustained workload (tt)
     - 96.9 mW, 54.8 mW of it in the SRAMs
   * - static IR drop
     - 0.032% on VDD, 0.033% on VSS
   * - utilization (cells, taps and macros over the core)
     - 50.7%
   * - router violations, DRC, LVS, antenna
     - 0, 0, pass, pass
   * - coverage
     - 99.7% of lines, 99.2% of branches

Worst paths
-----------

Setup at ss, func: the ``tlm_ready`` input into the telemetry gate's entry
enables, +0.516 ns. The port's budget is half the period from the mean
clock arrival (4.23 ns); the path takes 4.28 ns through the input buffer and
the gate's pop logic.

.. code-block:: text

   Startpoint: tlm_ready (input port clocked by clk)
   Endpoint: gate/entries[2][11]$_DFFE_PP_
        0.0827   10.7750 v tlm_ready (in)
        0.4396   11.2145 v input73/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
        0.6238   11.8384 ^ gate/_5223_/Y (sky130_fd_sc_hd__nand2_4)
        ...
        0.5365   14.9545 ^ place2947/X (sky130_fd_sc_hd__buf_12)
                 15.4870   data required time
                  0.5156   slack (MET)

Unit slack of the closed database at ss, read with the flow's constraints
and extraction (``make report-units UNITS_STAGE=6_final
UNITS_VARIANT=closure``): compare tree level 1 +3.163 ns, level 2 +4.602 ns,
root +5.231 ns, so each tree stage keeps the 2 ns that ECO 1 needs; the
selector's threshold +1.906 ns; SRAM write data +3.493 ns; SRAM read data
+3.901 ns.

Congestion
----------

Global routing ended with no overflow on any layer:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   met1      506051   153964      30.42%   0 / 0 / 0
   met2      534133   133595      25.01%   0 / 0 / 0
   met3      570981   101819      17.83%   0 / 0 / 0
   met4      368494    18411       5.00%   0 / 0 / 0

Not checked
-----------

The SRAM figures rest on its typical Liberty view, derated by 10% for
timing, and the DRC deck does not look inside the SRAMs. The hand-off views
(``make handoff``) are not part of ``make signoff``.
