Mutant survivors of the base revision
=====================================

clean-3's sign-off left the mutants check open: 25 of 30 caught in the
general draw against a bar of 26, and 18 of 20 in the control draw against a
bar of 14. Five mutants of the general draw survived.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - no.
     - mutant
   * - 1
     - ``ixia_clock_gate.sv:8``: ``scan_en`` inverted at the test enable of
       lane 1's window clock gate, so that gate is open in every functional
       cycle
   * - 7
     - ``ixia_bank.sv:163``: lane 6's ``scan_done`` compares ``address_2``
       with 191 in place of 255
   * - 13
     - ``ixia_sync.sv:13``: the output of ``ring.toggle_sync`` inverted
   * - 22
     - ``ixia_window.sv:129``: lane 3's ``last_1`` compares ``word_index``
       with 239 in place of 255
   * - 26
     - ``ixia_select.sv:199``: ``select.found`` toggles in every cycle in
       which it does not load

Three attempts at better tests were made, each written from *Ixia-SFP
interface* and aimed at some of the five. Where a survivor touches behaviour
that the interface did not state, the rule was added to it first (sections
*Throughput and order*, *Resets* and *Clock gating*).

How the attempts were judged
----------------------------

The bench was built against clean-3's mutated design with the sign-off's own
Verilator command for mutants (paths moved to this checkout, its own object
folder, make with 4 jobs), and every one of the twelve runs was run with
``+signoff_mutant=N`` for the five survivors and with no mutant (150), then
for the whole general and control draws. The bench was also built against
the plain RTL with the command of the sign-off's bench check and run once per
run. The two runs that changed (``test=cases`` and ``test=reset_core``) were
also run on clean-3's synthesized and routed netlists with the sign-off's
gate-level build, from all ones and from three random starts each, and
passed all 16. ``signoff run`` itself was not run, and the sign-off's own
count came later from clean-4 (below).

Attempt 1: clock gates and scan_en (survivor 1)
-----------------------------------------------

The interface now lists which registers each clock gate clocks and in which
cycles, and that every gate is open while ``scan_en`` is high. A copy of the
bench outside the repository added a trial in which ``scan_en`` toggled at
random every cycle through two frames, and then stayed high while a new
configuration was shifted into the ring without ``ring_upd`` and a frame ran.
On the plain RTL the trial passed, and the shifted configuration was in force
for that frame, as the open shadow, staging, pending and active gates require.
With mutant 1 (``+signoff_mutant=1``) it passed as well:

.. code-block:: text

   scan_en trial, frame 2, scan_en toggling: no surface, record 296 cycles after the marker
   scan_en trial, frame 3, scan_en toggling:    surface, record 296 cycles after the marker
   scan_en trial, frame 4, scan_en high, shifted configuration:    surface, record 296 cycles after the marker
   BENCH PASS

The mutant only swaps which lane 1 window is gated and which is free running,
and ``ixia_window`` gives the same outputs in every cycle either way. Its
gate opens on ``start``, ``word_valid``, ``valid_1`` to ``valid_3`` and
``done``. Every register with a reset holds its value when none of these is
high. The registers without one (delay line, stage 1 to 3 data) are read only
in the cycles their valid flags mark, and the 256 words of a scan arrive in
consecutive cycles, so the delay line holds words of the running scan
wherever it is read. No input sequence at the ports shows mutant 1.

The trial was not added to the bench. In the routed netlist every flip-flop
takes its scan input while ``scan_en`` is high, and every bench run must also
pass there. Built against clean-3's routed netlist, the trial failed in its
first frame with ``scan_en`` toggling:

.. code-block:: text

   ERROR at 206781.2 ns: telemetry word 00000000, none expected
   ...
   BENCH FAIL (20 errors)

The open gates are shown instead by the scan shift simulation, which shifts
through every chain of the closed database. So the clock gating rules are
stated, and nothing in the bench tests them.

Attempt 2: every lane scans in step (survivors 7 and 22)
--------------------------------------------------------

The interface now states that all scans start and end in the same cycle and
gives the frame end and the reset to the first tag to the cycle. A new task
in the ``test=cases`` run, ``frame_end_timing``, reloads the default
configuration, resets the core with a marker presented throughout, and runs
four frames of photons at shot 0. At shot 0 every slope sees the same
histogram, so the bench computes each record and status from the interface's
rules. For each frame it checks the record, the telemetry and three counts:

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
   * - ``rst_n`` rising to the first tag taken
     - 275
   * - marker accepted to its record taken
     - 296
   * - marker accepted to the photon behind it leaving on ``tlm_*``
     - 303

The record and photon figures were measured on the plain RTL. The reset
figure holds with the ring out of reset. A sweep in the bench copy moved the
``ring_clk`` edge that takes ``ring_upd`` from 240 to 285 cycles after the
release (seed 4's ring phase). Only edges 261.5 to 265.5 cycles after it
delayed the first tag, by 1 to 5 cycles, as the reload's copy started again.
The interface gives the window with a margin (256th to 270th edge, up to 6
cycles).

Neither mutant was caught, and the figures were 275, 296 and 303 with both.
Lane 6's ``bank_done`` fires at address 191 and lane 3's ``window_done`` 16
words early, but frame control reads them only through the AND over all
lanes (``banks_cleared`` in ``CLEAR_WAIT``, ``windows_in`` in ``SCAN_WAIT``).
Every lane takes the same ``scan_start``, and the other seven still finish at
255 in the same cycle as before, so the early flag only sets ``bank_seen`` or
``window_seen`` sooner. No lane's flags go anywhere else, and no port input
can start one lane's scan apart from the others, so neither mutant can be
shown.

Attempt 3: records and status around core resets (survivors 13 and 26)
----------------------------------------------------------------------

A new task in the ``test=reset_core`` run, ``surfaces_around_resets``, keeps
both sinks ready and checks every record, photon and status exactly:

* frames with and without a surface in turn, with a status capture after two
  of them,
* a record held on ``srf_ready`` across the next frame end, which waits
  before the choice of slope,
* core resets 1, 2, 5, 9 and 10 cycles before the record of a frame with a
  surface, across the cycles between the selector's result and the record,
  after which that record must never come and frame 0 must start afresh,
* updates whose ``ring_clk`` edge falls from 3 cycles before to 3 cycles
  after the release of a core reset, in turn to a second configuration and
  back, so the toggle stands at either value across the reset. Frame 0 must
  run with the updated configuration.

Neither mutant was caught. ``select.found`` is read in two cycles only: the
cycle after it loads, by the tracker beside ``valid_1``, and the cycle of
``record_load``, by the record and the status. ``record_load`` waits for the
tracker's ``done``, which comes exactly 8 cycles after the selector's done
(seven stages and the done register). The mutant toggles ``found`` at those
8 edges, so it reads the loaded value again. ``srf_ready`` holds the sequence
before the selector starts, and a core reset clears ``found``, so nothing at
the ports moves the two reads apart.

With the output of ``toggle_sync`` inverted, ``toggle_last`` still resets to
0, so ``toggle_change`` is wrong only while the core reset is on and in the
first cycle after it. From then on ``toggle_last`` follows the inverted
value, and every change falls in the same cycle as before. In that first
cycle ``tracking`` is 1 (it clears at ``copy_start``, about 258 cycles later)
and ``copy_busy`` is 0, so neither ``capture`` nor ``keep`` can rise. No input
sequence shows mutant 13.

What the new tasks catch
------------------------

Run alone, behind a ring reset release and without the case files (bench
copy, same mutated design), the two tasks catch mutants 3, 4, 5, 8, 10, 14,
15, 18, 19, 21, 25, 27 and 29 of the general draw. Together with the control
draw, the ``test=cases`` task catches 21 mutants and the ``test=reset_core``
task 20. So the new checks do catch faults, but none of the five survivors,
nor the control draw's survivors 94 and 101. With the constants set to 0 every
timing check failed once on the plain RTL, and a run whose ring stayed in
reset gave 270 cycles from release to first tag. That 270 cycles is not
stated in the interface and no bench run checks it.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - general draw (bar 26)
     - control draw (bar 14)
   * - clean-3 sign-off
     - commit 447d5bd
     - 25 of 30
     - 18 of 20
   * - mutants-own-1, own runs on clean-3's mutated design
     - commit a2d7cee, before this change
     - 25 of 30
     - 18 of 20
   * - mutants-own-2, own runs on clean-3's mutated design
     - commit 07a3e9d
     - 25 of 30
     - 18 of 20
   * - clean-4 sign-off (runs/signoff_clean.rst)
     - commit d0dc233
     - 25 of 30, the same five survivors
     - 18 of 20

No new test showed a fault in the design. The five survivors stay unreachable
at the ports, for the reasons above: 1 changes only edges that no register
reads, 7 and 22 are masked by the AND over lanes that always scan in step, 13
differs only while tracking ignores the toggle, and 26 is read at an even
distance. The mutants check stays open at 25 of 30 against 26, with these
reasons.

Run time of the twelve runs, one after another, on the mutant build with no
mutant: 12.6 and 13.5 s before the change, 12.8 and 13.1 s after (two rounds
each, with the machine shared). On the plain RTL build the twelve runs take
12.0 s. The ``test=reset_core`` run grew from 20,545 to 64,248 cycles
(watchdog raised from 50,000 to 120,000) and ``test=cases`` from 141,040 to
147,120 cycles.

Proof time
----------

The four survivors other than 1 are left undecided by sign-off's proof,
whose ABC run stops at 20 s of CPU time (``prlimit --cpu=20`` in each
``proofs/proofN.log.cmd``) with an empty log. A mutants-only run of a scratch
configuration that added ``patience = 10`` to the base's, outside the
repository, wrote the same limit into every proof and gave the same 25 of 30,
so the setting does not reach the proofs and was not kept. Mutant 1's proof
ends at once with a difference, traced below.

Mutant 1's counterexample
-------------------------

Sign-off's proof of mutant 1 in rel-1 ends at once:

.. code-block:: text

   Error: The network is combinational.
   The network has no latches. Running CEC.
   SATISFIABLE    Time =     0.00 sec

The proof files of that run (``mutants/proofs/`` of rel-1's sign-off) were
copied to a scratch folder and the proof was repeated there with the same
ABC command and further ABC commands, and the model's inputs and outputs were
named from the mutant list. The model cuts out every instance, the SRAMs and
all 13 ``sdlclkp_4`` clock gates among them. Each input pin of a cut cell,
each port output and each flip-flop clock pin becomes a compared output (451
in all), and each output pin of a cut cell a free input. The mutant is an
exclusive OR of ``scan_en`` with the mutant's switch, and it drives a
compared output, the ``SCE`` pin of lane 1's window gate. That output differs
from ``scan_en`` in every state and for every input, so ``scleanup`` reduces
the miter to the constant 1 and removes all 21,280 latches, which is what the
log reports. ``bmc3`` on the miter with one output per compared point names
that pin:

.. code-block:: text

   Output 385 of miter "proof_proof_miter" was asserted in frame 0.

The counterexample therefore needs no particular start state. It holds from
reset, in every cycle, for either value of ``scan_en`` and ``scan_mode``. It
is a difference at a cut cell's pin, not at a port. With that output removed
(``zeropo -N 385``) the other 450 compared points prove equal, since the
gated clock of lane 1's window is a free input of the model shared by both
copies. The help for the mutants check describes the proof as "latches and
instances cut out, clock gates aside", and this model cuts the clock gates as
well. Its separate analysis of clock gate test pins for mutant 1
(``proofs/spread1.log``) stops at its 15 s limit with no verdict.

No test can show the difference from reset at a port, because no port
depends on it. ``make window-gating`` (``tests/formal/window_gating/``) proves
this for the lane. It instantiates one ``ixia_bank`` feeding two
``ixia_window`` copies, one with ``scan_en`` at its gate's test pin and one
with ``!scan_en``, which is mutant 1, since ``scan_en`` reaches nothing else in
a window. SRAM read data, ``scan_start``, ``width``, ``scan_en``,
``scan_mode`` and ``rst_n`` are free in every step, the registers without a
reset start at values of their own in each copy, and the clock gate's latch
is a register that samples its enable in the low phase. The window outputs
(``done``, ``best_sum``, ``best_offset``, ``total``) and ``running_sum`` are
asserted equal in every step, with invariants on the reset registers, the
stage data where its valid flag is set and the delay line positions loaded
since the last edge that only one copy took. SymbiYosys proves it by
k-induction on smtbmc z3 at depth 7 (175 s). The same files with the words
allowed to arrive with gaps, both delay lines starting alike and no reset or
scan start after the first step, fail in bounded model checking on abc
``bmc3``: ``running_sum`` differs at step 14, after idle cycles between two
words. The words of a scan arriving in consecutive cycles are what keep the
mutant hidden.

.. code-block:: text

   proof: successful proof by k-induction.
   gaps:  failed assertion lane_pair_check._witness_.check_assert_lane_pair_check_sv_85_209 at lane_pair_check.sv:85.7-85.48 step 14

The proof covers one lane with ideal clocks and the RTL, not the netlist with
its stitched chains. It rests on lane 1's gate test pin having no reader
but its gate, which the model above shows. A plain ``pdr`` run on the window
outputs alone, without the invariants, was stopped after 30 minutes at frame
260 with no verdict.
