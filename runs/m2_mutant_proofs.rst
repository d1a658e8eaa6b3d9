=============================================
Run M2: Miter Proofs of the Surviving Mutants
=============================================

Six mutants survived the bench at the release run V1: 7, 20, 24 and 90 of
the partition and 27 and 31 of the top (specification, section 15.2). Run M2
gave each of them to SymbiYosys as a miter of the mutated unit against the
unmutated one, both from reset and fed the same inputs, with the assertion
that every output of the unit is equal at every step after reset has acted.
The jobs are the targets of ``tests/mutant_proof/mutant_proof.mk`` (``make
mutant-proofs``), run on the working tree of commit 0e71677 with the build
folder ``/var/cache/h_mut``. The patches are ``tests/eq_mutant/mutant_N.patch``,
and the four new ones were checked against the mutation sites in the
partition's mutated netlist of V1.

1. Model
========

1.1 Units
---------

Each miter holds two copies of one unit, the reference and the mutant, whose
module names end in ``_mut``. The unit is the one that holds the mutant,
except for the receive path, where the change of mutants 20, 31 and 90 only
shows through the FIFO behind the receive check.

======  ====================================  ==================
Mutant  Unit in the miter                     Outputs compared
======  ====================================  ==================
7       ``llr_tx_ingress``                    all 3
20      ``llr_rx_check`` and ``llr_rx_fifo``  all 16 of the pair
90      ``llr_rx_check`` and ``llr_rx_fifo``  all 16 of the pair
31      ``llr_rx_check`` and ``llr_rx_fifo``  all 16 of the pair
24      ``llr_credit``                        all 12
27      ``llr_credit``                        all 12
======  ====================================  ==================

Mutants 27 and 31 sit in ports 0 and 7 of the top, whose partitions are the
same module, so the unit of the partition stands for them.

1.2 Clocks and Resets
---------------------

The clocks are modelled as a multiclock setup (``multiclock on``). One solver
step is half a clk_lnk period, and a register on the global clock toggles the
root clock. clk_fab and clk_sb come from the top's own ``llr_clk_gen`` with
its lnk reset synchronizer, and the partition's three reset synchronizers
are those of ``llr_port``, all with the kit-cell models of ``tb/models``. The
divided clocks therefore stop in the top's lnk reset and start in phase
after it, as in the chip.

The three reset pins are asserted at step 0 and are free after it, so every
later reset of any domain, alone or together, is covered. A pin changes only
while the root clock is low, as the testbench drives it between edges. The
comparison starts at the first step at which every domain that the unit
uses has had an edge of its clock with its synchronized reset asserted, and
all of those resets have been released. Every register of the mutant starts
equal to its twin in the reference, at any value (``tie_start.py`` adds the
assumption to the flattened netlist).

1.3 Assumptions and Reductions
------------------------------

The assumptions on the unit inputs are listed below with their reasons.
Every input not listed is free at every step.

=====================================  ==========================================
Assumption                             Reason
=====================================  ==========================================
``scan_mode`` is 0                     static in each mode, section 2.2
Ingress: a flit starts only at beat    the framer's order of section 4.2, the
0 while ``ing_valid`` is 1, and its    16 consecutive beats and the cut by
16 beats follow in consecutive         ``rst_lnk_n`` alone
cycles
Ingress: no flit starts before the     no flit leaves before UP (section 4.2,
first reset of both domains has        rule 1), and UP needs the INIT exchange
been released                          after ``rst_lnk_n``
Receive path: ``fab_rx_data`` is       the data outputs may be unknown while
compared only while ``fab_rx_valid``   their valid is 0 (interface
is 1                                   specification, section 4.7)
Credit unit: ``resync_seq`` is         the retry controller uses it only in the
compared as taken at the edge that     cycle of ``resync``
raises ``resync``
=====================================  ==========================================

The data paths are reduced to one bit per beat. The ingress is fed only bit
0 of each half of ``fab_tx_data``, and the FIFO only bit 0 of each beat from
the receive check. Every bit of these paths is the same slice of capture
register, storage and one-hot select, and no control reads the data, so an
output difference in any bit would show in bit 0 (or 128) as well. The
receive check itself keeps its full 128-bit beat, since its CRC and header
decode read every bit. ``RX_FIFO_FLITS`` keeps its value of 4.

2. Jobs and Results
===================

Every job ran ``abc pdr`` in prove mode with ``aigsmt z3`` for the traces,
one core each and four at a time. The table gives the final run of each job
on the model of section 1. Every survivor reached its time limit without an
answer.

=========  ============  =========  ============  ====================
Mutant     Unit          Limit (s)  Reached       Result
=========  ============  =========  ============  ====================
7          ingress       1,500      PDR frame 40  UNDECIDED
20         receive path  1,200      PDR frame 10  UNDECIDED
24         credit unit   1,200      PDR frame 24  UNDECIDED
90         receive path  1,200      PDR frame 43  UNDECIDED
27         credit unit   1,200      PDR frame 54  UNDECIDED
31         receive path  1,200      PDR frame 23  UNDECIDED
3 (fault)  receive path  1,200      step 13       COUNTEREXAMPLE, 22 s
=========  ============  =========  ============  ====================

The summary lines of the final runs were:

::

    mutant 7: UNDECIDED (abc pdr, 1501 s, sby TIMEOUT)
    mutant 20: UNDECIDED (abc pdr, 1201 s, sby TIMEOUT)
    mutant 24: UNDECIDED (abc pdr, 1202 s, sby TIMEOUT)
    mutant 90: UNDECIDED (abc pdr, 1202 s, sby TIMEOUT)
    mutant 27: UNDECIDED (abc pdr, 1202 s, sby TIMEOUT)
    mutant 31: UNDECIDED (abc pdr, 1201 s, sby TIMEOUT)
    mutant 3: COUNTEREXAMPLE (abc pdr, 22 s, sby FAIL)

A PDR frame is one step, half a clk_lnk period. The miters after the
reductions hold 301 latches and 2,009 AND nodes (ingress) and 1,334 latches
and 10,597 AND nodes (receive path). The fault job took 99 s in a second run
through the top Makefile on a loaded machine.

The fault case is partition mutant 3 (``u_rx_check.cut_short`` stuck at 1),
which the bench catches in ``clocks``. Its miter must end with a
counterexample, and it does (``make mutant-proofs-fault``, patch
``tests/mutant_proof/caught_3.patch``).

3. Counterexamples Read
=======================

Three earlier versions of the miters ended with counterexamples. Each was
read, and each needed a state or an input that the chip cannot reach, so the
model was tightened as below before the final runs.

* Mutant 7, step 38. The power-up state held ``slot_count`` at 7 and let
  clk_fab run before the top's lnk reset had acted, so the mutant wrote slot
  7 during the first reset. After ``rst_lnk_n`` the ingress offered a flit
  of power-up contents before ``rst_fab_n`` had reached it, the framer model
  started it, and beat 14 differed after both resets were released. The
  real framer starts nothing before UP, so the framer model now starts no
  flit before the first release of both domains.
* Mutant 90, step 32. The mutant wrote a power-up word into entry 2 at the
  first clk_fab edge, and the FIFO loaded its output register from its
  power-up pointers before ``rst_fab_n`` reached it. ``fab_rx_data`` kept
  that word past the release with ``fab_rx_valid`` at 0. ``fab_rx_data`` is
  now compared only while ``fab_rx_valid`` is 1.
* Mutant 24, step 2. With ``link_init`` at 1 and a toggle pending from
  power-up, the mutant took the power-up contents of the receive register as
  an INIT answer at the first clk_lnk edge of the reset, and
  ``partner_expected``, which has no reset, kept it on ``resync_seq``. The
  retry controller reads ``resync_seq`` only for ``resync``, so it is now
  compared as taken at that edge.

A first version of the reset flags also counted a synchronizer whose
power-up value was 1 without a clock edge, which let the comparison start
before any register had been reset. The flags now sample on the domain's
own clock edge.

None of these is a behaviour of the chip within the specification, so no
bench test was added.

4. What Remains Open
====================

No survivor is proved, so the reasons of section 15.2 of the specification
stay argued. The weaknesses of the attempt are listed below.

* PDR did not converge in 1,200 to 1,800 s on any survivor. The receive
  path miter has 1,334 latches and 10,597 AND nodes after the reductions,
  and its invariant must relate the two copies (for example, an entry that
  was never committed may hold different words). Strengthening the miter
  with asserted equalities of the registers that the mutant cannot reach,
  then k-induction with ``smtbmc z3``, is the next step.
* The units are proved with the inputs from their neighbours free, which
  allows more than the partition does (link state for the receive path,
  sideband messages and counts for the credit unit). A proof here would hold
  in the partition, but a counterexample at this level may be unreachable
  there. Mutant 27 in particular depends on when the partner's first CREDIT
  can arrive, which only a partner model bounds.
* The narrowed comparisons (``fab_rx_data`` with its valid, ``resync_seq``
  at ``resync``) and the framer start rule are assumptions of this run, with
  the reasons of section 1.3.
* The data slice of section 1.3 rests on the symmetry of the data path,
  which no tool checked.
* Reset pins change only between clk_lnk edges, and the functional mode
  alone is covered.
* Bounded checks (``abc bmc3``) of the final miters of mutants 31 and 90
  found no difference up to depths of 49 and 45 steps (steps of half a clk_lnk
  period). This is evidence, not a proof.

5. Commands
===========

The lead's Makefile takes the include by one line. With it, the jobs run as
below, four at a time, each limited by ``MUTANT_PROOF_TIMEOUT`` (seconds).

::

    make -j4 mutant-proofs MUTANT_PROOF_TIMEOUT=1200
    make mutant-proofs-fault
    make mutant-proof-7
