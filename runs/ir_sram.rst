Static IR drop at the SRAMs' workload power
===========================================

The specification limits the static drop to 3% per rail, taking 3 mW for
each SRAM macro. The power check of clean-3 counts 54.8 mW for the nine
SRAMs. This record measures the block's drop at both figures with one script,
``flow/ir_sram.tcl``, and compares the script with sign-off's own figure.
Every figure here is an estimate, since the SRAM power rests on a
typical-only Liberty view.

Where the SRAM figure comes from
--------------------------------

The per-instance power report of clean-3's sign-off (``power/instances.tsv``
of the sign-off run, tt, ``test=workload``) gives each SRAM 3.089 to
3.096 mW, 27.8 mW for nine:

.. code-block:: text

   instance cell internal_w switching_w leakage_w total_w
   fifo/memory/macro sky130_sram_1kbyte_1rw1r_32x256_8 0.003068552352488041 1.171291387436213e-5 9.516000318399165e-6 0.0030897813849151134
   lane[4].bank/memory/macro sky130_sram_1kbyte_1rw1r_32x256_8 0.0030685525853186846 1.8278973584529012e-5 9.516000318399165e-6 0.00309634767472744

The internal power is the same in all nine, because the view charges
9.59 pJ on both edges of ``clk0`` and ``clk1`` whether the port is selected
or not (4 x 9.59 pJ x 80 MHz = 3.07 mW). Sign-off then adds the
specification's 3 mW to each macro (its ``power.macro_mw``), which makes
6.088 to 6.096 mW each, 54.8 mW for nine and 96.9 mW in all (69.9 mW without
the addition). Its IR check sets each SRAM to that sum (6.0898 mW for the
FIFO in its script). The sign-off figure of 0.033% is therefore already taken
at 54.8 mW, and the 3 mW alone is the lower of the two settings.

Command
-------

From the project root, with ``PDK_ROOT`` set as for the flow, one run per
setting, each about 70 s and 2.1 GB:

.. code-block:: text

   SRAM_MW=6.09 openroad -no_init -no_splash -threads 4 -exit flow/ir_sram.tcl > build/integration/ir_6.09mW.log
   SRAM_MW=3 openroad -no_init -no_splash -threads 4 -exit flow/ir_sram.tcl > build/integration/ir_3mW.log

Each run writes the voltage at every supply pin to ``build/integration/``
(``VDD_6.09mW.voltage.csv`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - input
     - source
   * - database
     - ``closure/6_final.odb`` of clean-3, the same file (by its SHA-256) that
       sign-off read
   * - cell power
     - the per-instance power report of clean-3's sign-off, 464,535
       instances, every one found in the database
   * - SRAM power
     - ``SRAM_MW`` for each of the nine macros, in place of the report's
   * - resistance
     - routing layers as in the database (met1 0.125, met5 0.0285 ohm per
       square), cuts from the kit's nominal technology LEF (via4 0.38, via3
       3.41 ohm per cut), as sign-off takes them. The flow's RC setting gives
       via4 0.006 ohm.
   * - sources
     - the 135 met5 pin shapes of each net held at 1.80 V and 0 V, as
       sign-off feeds them
   * - SPEF
     - not read. The static solve takes each instance's current from its
       power, and the report's power was computed with sign-off's extracted
       parasitics.

Results
-------

.. code-block:: text

   power of 464535 instances set, 9 srams at 6.09 mW
   Net              : VDD
   Total power      : 9.69e-02 W
   Worstcase IR drop: 5.79e-04 V
   Net              : VSS
   Worstcase IR drop: 5.95e-04 V

   power of 464535 instances set, 9 srams at 3 mW
   Net              : VDD
   Total power      : 6.91e-02 W
   Worstcase IR drop: 2.85e-04 V
   Net              : VSS
   Worstcase IR drop: 2.93e-04 V

The worst pins were read from the voltage files (drop = 1.80 V less the
voltage on ``VDD``, the voltage itself on ``VSS``):

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - run
     - total power
     - ``VDD``
     - ``VSS``
     - worst pin outside the SRAMs
   * - sign-off, clean-3, 6.088 to 6.096 mW each
     - 96.9 mW
     - 0.579 mV, 0.032%, bank 3
     - 0.596 mV, 0.033%, bank 4
     -
   * - ``SRAM_MW=6.09``
     - 96.9 mW
     - 0.579 mV, 0.032%, bank 3
     - 0.595 mV, 0.033%, bank 7
     - 0.198 mV (``VDD``), 0.205 mV (``VSS``)
   * - ``SRAM_MW=3``
     - 69.1 mW
     - 0.285 mV, 0.016%, bank 3
     - 0.293 mV, 0.016%, bank 7
     - 0.198 mV (``VDD``), 0.205 mV (``VSS``)

At 6.09 mW the script gives sign-off's ``VDD`` figure exactly and 1 uV less
on ``VSS``. Sign-off took each SRAM at its own figure, and bank 4 has the
highest (6.096 mW), while the script sets all nine alike. The voltage files
resolve 1 uV. Both settings put the worst drop on an SRAM's supply pins,
where it grows in proportion to the macro's power (about 0.095 mV per mW).
The worst drop outside the SRAMs does not depend on their power. Taken
linearly, the 3% limit would be reached only near 570 mW per macro.

The script stops with an error when ``SRAM_MW`` is not set, when the
technology LEF cannot be read or lacks a cut layer of the database, when no
SRAM is found, and when an instance of the power report is missing from the
database. The last was tried on a copy of the script that reads a copy of
the report with one instance added, and it ended with exit 1:

.. code-block:: text

   [ERROR FLW-0952] 1 instances of the power report are not in the database

Clock arrival without the port driver
-------------------------------------

For the integration notes the mean clock arrival at the registers was read
at ss with the flow's parasitics of the closed database, once with the
constraints as they are and once without the ports' driving cells (the way
the hand-off views are written):

.. code-block:: text

   read_liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
   read_liberty build/ixia_sfp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
   read_db build/ixia_sfp/results/sky130hd/ixia_sfp/closure/6_final.odb
   read_spef build/ixia_sfp/results/sky130hd/ixia_sfp/closure/6_final.spef
   set ::clock_tree_built 1
   set ::env(SIGNOFF_MODE) func
   set ::ixia_no_port_drivers 1    ;# second session only
   read_sdc constraints/func.sdc
   set_propagated_clock [all_clocks]
   puts "[mean_clock_arrival clk] [mean_clock_arrival ring_clk]"

============================  ===========  ============
session                       ``clk``      ``ring_clk``
============================  ===========  ============
``clkbuf_4`` at clock pins    4.04 ns      2.13 ns
no driving cells              3.07 ns      1.75 ns
sign-off, clean-3             4.23 ns      2.19 ns
============================  ===========  ============

The driver that the constraints assume at ``clk`` accounts for about 1 ns of
the arrival at ss. The remaining 0.19 ns lies between the flow's parasitics
and sign-off's own extraction at maximum RC.

Not covered
-----------

* The SRAMs are current sinks at their supply pins, and their own grid
  inside the macro is not modelled.
* The drop is static. The SRAM draws its 9.59 pJ per clock edge in a short
  pulse, and no dynamic analysis was run.
* Every met5 pin shape is an ideal source, so the chip grid's and the
  package's drop to the block is left out and adds to these figures.
* One workload at tt, 1.80 V and 25 C, without glitch power. The
  resistances are not scaled for temperature.
* Current density was not checked.
