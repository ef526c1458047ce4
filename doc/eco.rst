Ixia-SFP ECO revision
=====================

The ECO revision adds the cross-slope tie-break (ECO 1) and the sticky
saturation flag (ECO 2) of the specification's ECO provisions to the base
revision after netlist freeze. Both are made on the base's closed, routed
database (``closure/6_final.odb`` of ``make closure``) and delivered beside the
base, whose RTL, scripts and database stay as they are. The functional side
is an RTL patch and a bench patch for each change in ``eco/``, applied by
``make eco-rtl`` to copies under ``build/eco/``. This document gives the
physical side: the netlist patch of each change, its cells, where they are
placed, how new flip-flops are clocked and scanned, and the timing of the
compare tree.

Rules of the round
------------------

============================================  ==============================
rule                                          limit
============================================  ==============================
cells added or moved, both changes            300
clock tree                                    frozen: no clock cell added,
                                              moved or resized
new flip-flops                                on an existing leaf net of their
                                              domain, in an existing chain
unchanged cells                               locked during legalization
ports, pins, pin order, outline               unchanged
============================================  ==============================

No tool computes a functional patch. The patched RTL is synthesized with the
flow's own script (hierarchical, as the base), and its netlist is the
reference of the equivalence proofs, and sign-off's RTL comparison checks
each patched RTL against it. The netlist patch below is derived from the RTL
patch by hand. Its new terms are mapped by Yosys as small modules whose inputs
are bound to nets of the database, and a net of the database is reused
wherever one already computes a term. A reused net is found by function, from
random patterns on the register outputs (biased so that wide equalities
occur), and proved equal to the term with a SAT check before it is used. Of
several equal nets the one whose driver is nearest the new gate is taken,
never the output of a delay cell. Cells left without a load are swept.

Every cell that sign-off's comparison with the base counts as added or moved
is in the 300, the repeaters, hold buffers and antenna diodes of the round
included.

ECO 1, tie-break in the compare tree
------------------------------------

Function
~~~~~~~~

At each node ``n`` of the compare tree (inner nodes 2 to 7 and the root) the
base chooses the right child when

    ``right = valid_r and (not valid_l or S_r > S_l)``

and the ECO revision compares ``S`` followed by the key
``(NUM_SLOPES - 1) - |index - previous|``. Because a key only breaks a tie of
``S``, the new choice is the base's choice with one term added:

    ``right' = right or (valid_r and valid_l and S_r == S_l and nearer)``

where ``nearer`` is 1 when the right child's key exceeds the left child's.
``previous`` is the register ``frame/slope_index`` (4 bits), which already
holds the index of the last frame that found a surface and is 0 after a core
reset, so ECO 1 adds no flip-flop. The clear pass after a reset starts neither
the selector nor a record, so the register is still 0 in the first frame. The
RTL patch, the netlist patch and the specification name this one register.

Netlist patch
~~~~~~~~~~~~~

The base synthesis builds each node's selects from ``node_right[n]`` or from
its compare term ``not valid_l or S_r > S_l``, which the right child's valid
then gates (node 4 feeds its sum and offset selects so). Every net of the
database that equals either function or its complement and is not driven from
another such net is a rectification point, found by function since repair
renamed some of them. At each, the driver keeps its place and drives a new
net, and an ``or2_4`` (an ``and2b_4`` for a complement) takes the old net with
all its loads and adds the tie term. The base drove these nets with
``nand2_2`` cells, and a trial round with the mapped patch's own small gates
there left 4.85 ns of slew on the selects. In the closed base each node has
one such point, the compare term.

===========  ===================================  =============================
node         nearer depends on                    terms
===========  ===================================  =============================
4 to 7       ``previous`` only (children 2m,      one or two gates each
             2m + 1)
2, 3         ``previous``, the children's         a small compare on 2 index
             index registers (bits 0 and 1)       bits and ``previous``
1 (root)     ``previous``, ``node_index`` of      a compare on 3 index bits
             nodes 2 and 3
===========  ===================================  =============================

The 21-bit equality ``S_r == S_l`` is the largest term. The base's compare
already computes equal terms of several bit ranges for every node. In the
base synthesis they cover bits 8 to 20 of nodes 2 to 6 in three or four nets
(bits 8 to 11, 12 to 15 and 16 to 20, for example), so each node needs new
XNOR gates only for the bits that no existing net covers, mostly bits 0 to 7,
and an AND tree.

=====================================  ==================
part                                   cells (estimate)
=====================================  ==================
equality, 7 nodes                      about 110
nearer, 7 nodes                        25 to 35
final OR at 7 nodes                    7
buffers on ``previous``                4, beside their
                                       registers
total ECO 1                            150 to 165
=====================================  ==================

A range term is reused only from a gate of drive 2 or more, or from a weaker
gate within 80 um of the node, because a trial round that loaded a
``nor4b_1`` from 106 um away left its net 0.2 ns over the slew limit, and the
base nets take no repair in the round.

Placement
~~~~~~~~~

``frame/slope_index`` sits in the west of the channel (x about 210 to 257 um,
y 525 um) and the compare tree in the east of it (x 1,620 to 1,800 um, y 750
to 1,020 um). Every gate of a node's patch is placed beside that node's
registers and legalized there, and only repeaters from repair stand along the
``previous`` bits.

Timing
~~~~~~

The added AND-OR lies after the base compare on each tree stage. The
equality and ``nearer`` run in parallel with the compare from the same
registers and are shorter than it, so each stage gains one AND-OR gate and
the load of the moved net, about 0.4 to 0.6 ns at ss. ``previous`` changes
only at a frame's record and has the whole period less the AND-OR and the
node's select fanout. The AND-OR of nodes 4 to 7 sits beside its node, so the level-1 stage gains
no wire. The closed base has 3.16, 4.60 and 5.23 ns of setup
slack at ss on the three stages (level 1, level 2 and root, clean-1 and
clean-3), so every stage keeps more than 2 ns. The stages are read with the
unit report before and after the change.

ECO 2, sticky saturation flag
-----------------------------

Function
~~~~~~~~

Each bank raises ``sat_event`` for one cycle when a photon finds its count
at 65,535. In the base these outputs are unconnected and synthesis removed
them. The ECO revision ORs the eight events into ``saturation``, which sets a
flag in the ring's core-domain logic. The flag is cleared when the status
snapshot is taken, a set in the snapshot's own cycle wins, and the core reset
clears it. The snapshot takes the flag into a new bit of ``status_hold``, and
the ring's status load puts that bit into ``shift[P+109]``, which the base
loads with 0.

Netlist patch
~~~~~~~~~~~~~

===========================  ===================================  =========
item                         logic                                cells
===========================  ===================================  =========
``sat_event``, 8 banks       scan flip-flop with reset, D =       16 to 56
                             ``photon_2`` and ``saturated``
``saturation``               OR of 8 (two NOR4 and a NAND2)       3
flag                         scan flip-flop with reset, D =       2 to 3
                             ``saturation`` or (flag and not
                             snapshot)
``status_hold`` bit          scan flip-flop with enable, loaded   1 to 2
                             in the snapshot cycle
``shift[P+109]``             its D gains (a load with the         1 to 3
                             acknowledge seen, and the new bit),
                             the base's D being 0 at every load
event buffers                a ``buf_4`` beside each event        8
                             register drives its long net
repeaters on the event nets  from repair (up to 2.7 mm)           10 to 25
total ECO 2                                                       35 to 92
===========================  ===================================  =========

Each event register also feeds the next register of its chain, which the
round holds, so a buffer of the patch drives the event's long net and repair
can split it (in eco-1 the event nets, left unbuffered, had 6.8 ns of slew).
Repair splits every net of the patch at 600 um.

``saturated`` (the bank's count equal to 65,535) is the select of the
bank's saturating increment and is reused where a net of the database
computes it; otherwise it is a 16-input AND (about 5 cells a bank). The
snapshot enable (the core's answer, ``request_seen`` and ``armed`` and not
``acknowledge``) already exists as the enable of ``status_hold``. The load
with the acknowledge seen (``load_status`` and ``acknowledge_seen``: the
request high, ``ring_en`` low, the acknowledge seen, and the window past its
1st edge or at its last) is reused where a net computes it, and is otherwise
made from ``load_status`` and ``acknowledge_seen``, or, in the ECO revision,
from the ring's registers and ``ring_en``.

Ten flip-flops are added:

===========================  ===============================  ===========================
register                     clock leaf                       chain position
===========================  ===============================  ===========================
``lane[k].bank/sat_event``   that of the bank's ``photon_2``  ahead of ``photon_2``
``ring/saturation_flag``     that of ``status_hold[28]``      ahead of ``status_hold[29]``
``ring/status_hold[29]``     that of ``status_hold[28]``      ahead of ``status_hold[28]``
===========================  ===============================  ===========================

The final names follow the patched RTL's synthesis, and the register names of
the database match them, which the equivalence proof needs.

Clocks and scan of new flip-flops
---------------------------------

Every new flip-flop is on the ungated ``clk``. It is placed on the free site
nearest the register named in the table, its clock pin joins that register's
leaf net, and it takes that register's reset net. No clock cell is added,
moved or resized. A leaf gains at most two sinks, and the latency and slew at
every register of a changed leaf are compared with the base.

Each new flip-flop is the scan twin of the cell that the patched RTL's
synthesis gives it (``sdfrtp_1`` for a register with reset, ``sedfxtp_1`` for
``status_hold``, which has no reset like its other bits). It takes its scan
enable from the leaf of the
scan enable tree that serves its neighbour, and it is inserted in the chain
ahead of that neighbour: its SCD takes the net that fed the neighbour's SCD,
and the neighbour's SCD takes its Q. Each chain that receives one grows by
one flip-flop, and the scan shift simulation runs on the ECO netlist with the
new lengths.

Placement, routing and repair
-----------------------------

The round is a scripted stage (``make eco``) that saves a database after each
step and restarts from the step whose inputs changed:

1. read the closed base database, set the flow's dont-use cells and signal
   layers (met1 to met4), remove the fill, and mark every cell locked;
2. apply ECO 1's patch, place its cells, legalize the new cells only, repair
   the new nets from placement parasitics (slew, capacitance, setup, then hold
   at ff), route and save;
3. apply ECO 2's patch on that database the same way, route and save.

Only the changed nets are routed again: the incremental global route drops
their wires, and the detailed router routes them around the kept wires of the
base. A violation that the router leaves after 16 iterations has its ground
cleared, up to three times: the nets that it names and every net on a cell
within 2, then 4, then 8 um of it lose their wires and are routed again, and
no cell moves. Antenna repair (up to three
rounds), fill and the GDS follow. Every path is then timed again. The closure round's method of routing every
net again was tried first. It took 31 minutes of detailed routing and broke
the antenna rule on 25 nets, nearly all of them base nets that had passed,
which took 51 diodes. The
DRT-1010 that stopped closure-3 and closure-4 with kept wires was put down to
base cells that the closure round moved; in rel-5 the closure fix met it on
kept wires of unchanged nets after an extraction in the same session. The
ECO round moves no base cell and extracts nothing before its route.

The database after step 2 is kept for the proof of ECO 1 alone. A database of
ECO 2 alone is not kept.

Verification
------------

================================  ==========================================
check                             what
================================  ==========================================
RTL comparison                    each patched RTL against its synthesis,
                                  with every point of a new register that
                                  rests on simulation listed as unproved
equivalence, ECO 1                database after ECO 1 against the synthesis
                                  of the RTL with patch 1
equivalence, ECO 2                final database against the synthesis of
                                  the RTL with both patches
bench, coverage, mutants          patched bench on the patched RTL, with
                                  ties at every node, ``previous`` at 0, 7
                                  and between, and saturations around the
                                  snapshot (a bin driven to 65,535)
gate-level simulation             final netlist, by sign-off
scan                              shift simulation with the new chain lengths
frozen                            sign-off's comparison with the base
                                  database, with the new flip-flops excepted
================================  ==========================================
