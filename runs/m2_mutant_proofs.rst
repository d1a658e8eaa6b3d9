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
partition's mutated netlist of V1. A second attempt on the working tree of
commit bfeba67 (section 5, ``make mutant-induction``, build folder
``/var/cache/h_mut2``) strengthened the miters for k-induction and proved
mutants 24, 27, 31 and 20. A third attempt on the working tree of commit
570ca99 (section 6, build folder ``/var/cache/h_mut3``) proved mutant 7 and left mutant 90 undecided.
Run M3 (section 8) took the four survivors of the draw on release 1.3's RTL
through the same jobs.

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

The first attempt proved no survivor. Its weaknesses are listed below, and
section 5 gives the second attempt and what it left open.

* PDR did not converge in 1,200 to 1,800 s on any survivor. The receive
  path miter has 1,334 latches and 10,597 AND nodes after the reductions,
  and its invariant must relate the two copies (for example, an entry that
  was never committed may hold different words). Section 5 gives the
  strengthened k-induction that followed.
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

5. Second Attempt: k-Induction
==============================

5.1 Method
----------

The second attempt keeps the miters, clocks and input assumptions of
section 1 and gives each survivor to k-induction (``smtbmc z3``, prove
mode). The induction is strengthened with relational invariants that are
asserted, so each is proved in the same job as part of the inductive
property. The jobs are the targets ``mutant-induction-N`` of the same make
include, with the build folder ``/var/cache/h_mut2``.

* Every register pair of the two copies is asserted equal at every step,
  except the registers that the mutation can reach. ``tie_start.py
  --equal-except`` adds these assertions to the flattened netlist.
* For each excepted register, ``strength_N.sv`` states when it may differ
  and why the difference cannot be read then. Its ports are connected to
  the nets of both copies by ``probe_map.py`` (``ref__a__b`` is
  ``u_ref.a.b``). The miters instantiate ``mutant_strength`` only when
  ``MUTANT_STRENGTH`` is defined, so the PDR jobs of section 2 are
  unchanged.

The credit unit keeps the start of section 1.2: the copies are tied at
power-up and every equality holds from step 0. The receive path and the
ingress cannot, because their copies run apart from the power-up state
before the first reset acts (the check stage turns power-up contents into
verdicts, and the mutant of 7 writes slot 7 from a power-up count). For
these units the copies are tied a second time in the step at which the lnk
reset first acts (receive path), or at which a fab reset has acted after it
with no flit in progress (ingress), and the equalities hold from that step.
The power-up run before it is dropped. It starts from an arbitrary state in
both copies, every later reset of any domain is still free and covered, and
section 3 already traced each difference that it made to a state that the
chip cannot reach. No unit was reduced further than in section 1.3.

5.2 Invariants
--------------

The invariants that were added are listed below. A register not listed is
asserted equal in both copies. The rows of 90 and 7 were asserted but not
proved.

======  =========================================  ==================================================
Mutant  Registers that may differ                  Asserted condition
======  =========================================  ==================================================
24      ``credit_since_up``, ``partner_phase``,    equal while ``link_up`` (the answer pair as its
        ``answer_toggle`` with ``answer_done``     exclusive-or)
24      ``credit_margin``, ``partner_freed``       equal while ``link_up`` and ``credit_since_up``,
                                                   ``partner_freed`` also while ``link_up`` and
                                                   ``fresh``
24      ``limit``                                  equal while ``fresh_settled``
24      ``echo``                                   equal while ``seen``
24      ``partner_lost``                           equal while ``link_init``
24      ``partner_phase``, ``partner_expected``    equal while ``got_done``
27      ``credit_margin`` bit 6                    equal in a cycle with ``link_up``,
                                                   ``credit_since_up`` and not ``fresh``, and
                                                   ``up_age`` is 3 in that cycle
27      ``base``, ``credit_ok``, ``limit``         equal from the first lnk reset, ``limit`` while
                                                   ``fresh_settled``
31      ``flit_data``                              differs exactly when ``beat_count`` is odd while
                                                   it is not 0, and never at the verdict of a whole
                                                   flit with a good CRC
31, 20  ``rxf_drop``, FIFO ``receiving`` and       differ only while nothing but a beat 0 can reach
        ``entry_ok``                               the FIFO: no later beat in the write stage,
                                                   ``writing`` only with beat 0 in that stage, no
                                                   ``rxf_commit``, and no good verdict of an
                                                   accepted data flit
20      ``verdict_drop``                           as the row above
31, 20  none (single copy)                         an accepted data flit in progress is written
                                                   (``writing``)
90      FIFO stores, their clock-gate latches,     ``fab_rx_data`` equal while ``out_valid``
        ``word_old``, ``fab_rx_data``
7       slot 7 and its clock-gate latch            differs only while slot 7 holds no word and
                                                   beat 15 is not next, with the single-copy
                                                   invariants ``in_flit`` equal to the framer's
                                                   busy flag, ``beat_select`` on the framer's next
                                                   beat, at most 8 words held and 2 captured
======  =========================================  ==================================================

The job of mutant 24 confirms the argument of the specification. Every
message that the mutant lets through in ``sb_in_reset`` takes the link down
in the same edge, and each register that it writes is reset or rewritten
before the link state reads it again. Mutant 27 needs no assumption on when
the partner's CREDIT arrives. A message is decoded at most once per clk_sb
period (four clk_lnk cycles), and UP follows the decode of the INIT answer
by two cycles, so the first CREDIT of UP meets ``up_age`` 2 or later and the
base is taken before bit 6 is forced. A first version assumed this arrival
rule, and the same job without the assumption passed as well. Mutants 31
and 20 confirm the FIFO argument: a missing or extra drop pulse only leaves
``receiving`` and ``entry_ok`` apart until the next beat 0 reloads them, and
nothing reads them before that.

5.3 Results
-----------

The jobs ran on one core each, at most four at a time, on a shared machine.
The depth is given in solver steps of half a clk_lnk period.

=========  ============  ======  =====  ========  ==================================
Mutant     Unit          Engine  Depth  Time (s)  Result
=========  ============  ======  =====  ========  ==================================
24         credit unit   smtbmc  12     2         PROVED
27         credit unit   smtbmc  12     4         PROVED
31         receive path  smtbmc  8      380       PROVED
31         receive path  PDR     --     166       PROVED
20         receive path  smtbmc  8      1,466     PROVED
20         receive path  PDR     --     206       PROVED
90         receive path  smtbmc  8      51        UNDECIDED, induction fails
90         receive path  PDR     --     1,502     UNDECIDED, PDR frame 22 at limit
7          ingress       smtbmc  8      1         UNDECIDED, basecase fails
3 (fault)  receive path  smtbmc  24     4         COUNTEREXAMPLE, step 3
=========  ============  ======  =====  ========  ==================================

A PROVED row passed both the basecase and the induction (smtbmc), or ended
with PASS from PDR on the same strengthened property. The summary lines
were:

::

    mutant 24: PROVED (smtbmc z3, depth 12, 2 s, sby PASS)
    mutant 27: PROVED (smtbmc z3, depth 12, 4 s, sby PASS)
    mutant 31: PROVED (smtbmc z3, depth 8, 380 s, sby PASS)
    mutant 31: PROVED (abc pdr, depth 12, 166 s, sby PASS)
    mutant 20: PROVED (smtbmc z3, depth 8, 1466 s, sby PASS)
    mutant 20: PROVED (abc pdr, depth 8, 206 s, sby PASS)
    mutant 90: UNDECIDED (smtbmc z3, depth 8, 51 s, sby UNKNOWN)
    mutant 90: UNDECIDED (abc pdr, depth 8, 1502 s, sby TIMEOUT)
    mutant 7: COUNTEREXAMPLE (smtbmc z3, depth 8, 1 s, sby FAIL)
    mutant 3: COUNTEREXAMPLE (smtbmc z3, depth 24, 4 s, sby FAIL)

A job of mutant 31 at depth 12 ran into its limit of 1,200 s with the
induction still at its last step, on an earlier form of the receive model
that tied the copies only at power-up. At depth 8, and with the second tie,
it passed.

Before the final runs, a job of mutant 24 with ``partner_expected`` taken
out of the exceptions failed its basecase at step 1 on that register, so the
added equalities are checked and not vacuous. The fault case runs the
strengthening of mutant 31 on the caught mutant 3 (``make
mutant-induction-fault``). It fails at step 3 on the equality of
``verdict_end``, the first register that the mutant changes after the lnk
reset, and the PDR miter of section 2 shows the output difference that
follows.

The basecase of mutant 7 ends with FAIL, which the make rule reports as a
counterexample. It is a failed check of the reset model (section 5.4), not
an output difference, so the mutant stays undecided.

5.4 Open Survivors
------------------

Mutant 90. The basecase passed to depth 8, but the induction fails on
``loaded_equal``: with the stores free, a committed entry may hold a word
that differs between the copies. PDR on the same property reached frame 22
in 1,500 s. The missing invariant states that a word
may differ only in the entry being written, while ``stored_entries`` is
below 4, and only in a slot that the current flit has not yet written. It
needs a record of the slots written since beat 0 and the link between the
check stage's verdict and the last word's offer, which were not written.

Mutant 7. The first strengthened job tied the copies once both resets had
been seen, and its basecase failed at step 3 on ``words_held``, before any
output was compared. In the trace the power-up value of the fab reset
synchronizer resets the ingress at the first clk_fab edge while the
power-up ``in_flit`` is 1. The fill and slot counts restart from 0, but
``release_count`` keeps its power-up value 2, so ``held_words`` is 14. The
lnk reset then clears ``in_flit`` but not ``release_count``, and clk_fab
stops in the top's lnk reset. In the chip the fab reset acts again once
clk_fab resumes, because its asynchronous stage still holds, and it clears
``release_count`` with ``in_flit`` at 0. The final job therefore ties the
copies only after a fab reset edge with ``in_flit`` at 0. Its basecase
fails at step 2 on ``reset_before_check``: the comparison of section 1.2
starts as soon as each domain has had one edge in reset, which here is
before that clean fab reset. The start of the comparison must wait for it
before the slot 7 invariant can be tried, which changes the model of the
first attempt and was not done.

The weaknesses of the second attempt are listed below.

* The proofs of 31 and 20 drop the power-up run of the receive path before
  the first lnk reset (section 5.1). A difference that the mutant makes in
  that run and that outlives the reset is not covered.
* The smtbmc job of mutant 20 needed 1,466 s against a limit of 1,800 s on
  a shared machine. PDR proves the same property in 206 s
  (``MUTANT_INDUCTION_ENGINE="abc pdr"``).
* The fault case fails on an added equality, not on an output. The PDR
  miter of section 2 shows the output difference of mutant 3.
* Everything in section 4 about free neighbour inputs, the narrowed
  comparisons and the data slice still applies to the proofs above.

6. Third Attempt: Clean Start and Slot Tracking
===============================================

The third attempt took up the two survivors of section 5.4 on the working
tree of commit 570ca99, with the build folder ``/var/cache/h_mut3``. The
jobs are the same targets ``mutant-induction-7`` and
``mutant-induction-90``, and every invariant is again asserted and proved
in the job that uses it.

6.1 Start of the Ingress Comparison
-----------------------------------

The ingress miter alone counts a fab reset edge only once the lnk reset has
acted (parameter ``FAB_AFTER_LNK`` of ``proof_clocks.sv``). A fab reset
that acts while a power-up ``in_flit`` is 1 restarts the fill and slot
counts at a flit boundary but keeps the power-up ``release_count``, which
leaves ``held_words`` at a value that no reset sequence of the chip
produces (14 in the trace of section 5.4). In the chip the fab reset acts
again after the lnk reset, because clk_fab stops in the top's lnk reset
while the asynchronous stage of the fab synchronizer still holds. After the
lnk reset ``in_flit`` is 0 and no flit starts before the comparison, so the
fab reset that the comparison now waits for always clears
``release_count``, and the copies are tied again in that step. The receive
path and the credit unit keep the start of section 1.2. Their netlists
differ from those of the second attempt only in source line numbers.

6.2 Invariants of Mutant 7
--------------------------

The slot 7 condition of section 5.2 is kept. The counts needed to make it
inductive are listed below. They are waived while a fab reset with no flit
in progress is under way, because that reset clears ``release_count`` at
clk_lnk edges and the slot counts at clk_fab edges, and the clk_fab edge
that ends it clears both.

========================  ======================================================
Invariant                 Asserted condition
========================  ======================================================
``release_tracked``       ``release_count`` is ``{head_parity, 3'b000}`` plus the
                          slots given back in the flit, (``framer_next`` + 1) / 2
                          while the framer is busy
``flit_in_slots``         while the framer is busy, held words plus given-back
                          slots are at least 8
``words_in_unit_ok``      ``fill_count`` - ``release_count`` is at most 10, and
``ready_room``            at most 9 while ``ready_q`` is 1
``slot_7_late``           with all eight slots held and slot 7 next to write, the
                          framer is at beat 14 and the last clk_fab edge took
                          beat 13
``idle_before_fab``       no flit between the lnk reset and the clean fab reset
========================  ======================================================

``slot_7_late`` is the argument of the specification. Slot 6 of the next
flit can be written only after beat 12 gives slot 6 back, so the clk_fab
edge that writes it takes beat 13 at the earliest. The next clk_fab edge,
at which the mutant writes slot 7, then takes beat 15 from the value before
that edge.

6.3 Invariants of Mutant 90
---------------------------

The mutant writes the widening register into the place named by
``word_entry`` and ``word_slot`` at every clk_fab edge, and the reference
only at the one clk_fab edge of the word's two-cycle offer. Both write the
same word, so a stored word can differ only where the reference's write did
not happen, which is a word from power-up or an offer cut by the lnk reset.
``words_apart`` asserts that the guarded words are equal in both copies.
They are every word of an entry between the read and the commit counts, and
every slot that the flit being written has already given to its entry. The
slots given are kept per slot in ``issued``, which beat 0 clears. The one
exception is the word on offer while its clk_fab edge is still due, which
is known from ``word_new``, ``word_old`` and ``phase[0]`` of the clock
generator. The invariants written to make this inductive are grouped
below.

===================  ============================================================
Group                Asserted conditions
===================  ============================================================
Word on offer        once it has landed in a guarded place, the reference holds
                     ``word_data`` there (``landed_word``). After a commit the
                     last word can still be on offer, and the read side is then
                     at slot 0 of that entry or in another entry
                     (``landing_unread``). Offers are never back to back.
Flit in progress     at write beat b the slots below b/2 are issued. A commit
                     with space meets a followed flit with all eight slots
                     issued, the last word just offered (``commit_whole``).
Check stage link     the write stage holds ``beat_count`` - 1. A writing flit is
                     an accepted data flit, its beats from 1 on are in the
                     FIFO's receiving flit, and from beat 3 both hold the same
                     space answer. The good verdict of an accepted data flit
                     meets beat 15 in the write stage. A verdict meets a
                     writing flit only at its beat 0.
FIFO counts          ``write_entry`` is ``commit_count`` modulo 4, at most four
                     entries are held and fewer while ``entry_ok`` is 1,
                     ``read_entry_select`` follows ``done_count`` and
                     ``out_last``, and the entry of a shown or partly read word
                     is still counted.
Reset sequence       the FIFO is followed from the clk_lnk edge after a clk_fab
                     edge in fab reset that comes after the lnk reset. From
                     power-up the lnk reset acts by the third clk_lnk edge,
                     while the fab synchronizer holds for at least four clk_fab
                     edges. A comparison before the FIFO is followed therefore
                     finds it in fab reset, just out of it, or with all stored
                     words still equal.
===================  ============================================================

Before the first followed fab reset the check stage may still commit
power-up flits. The stale place in the widening register may then lie in a
counted entry, and the mutant writes it at the next clk_fab edge. In every
reset sequence of the model that edge either raises ``rst_fab_sync`` or
loads from stores that are still equal, and the fab reset that follows
clears the counts before the next load.

6.4 Results
-----------

The jobs ran on a shared machine. An smtbmc job runs its basecase and its
induction as two processes, and for part of this attempt up to six solver
processes ran at once. The proved jobs of the second attempt were run again at the end on the same
include. The smtbmc jobs of 31 and 20 ran into their limit of 1,800 s while
the machine was loaded, with netlists that differ from those of section 5.3
only in source line numbers, and the same jobs with PDR passed. The job of
mutant 90 now runs at depth 4 (``MUTANT_90_DEPTH``), which kept each of its
earlier versions to a few minutes.

=========  ============  ======  =====  ========  ==================================
Mutant     Unit          Engine  Depth  Time (s)  Result
=========  ============  ======  =====  ========  ==================================
7          ingress       smtbmc  8      5         PROVED
90         receive path  smtbmc  4      1,801     UNDECIDED, induction step 1 at limit
90         receive path  PDR     --     1,802     UNDECIDED, 93 of 97 assertions
24         credit unit   smtbmc  12     5         PROVED
27         credit unit   smtbmc  12     5         PROVED
31         receive path  smtbmc  8      1,802     UNDECIDED, limit on a loaded machine
31         receive path  PDR     --     330       PROVED
20         receive path  smtbmc  8      1,802     UNDECIDED, limit on a loaded machine
20         receive path  PDR     --     314       PROVED
3 (fault)  receive path  smtbmc  24     4         COUNTEREXAMPLE, step 3
3 (fault)  receive path  PDR     --     25        COUNTEREXAMPLE (section 2 miter)
=========  ============  ======  =====  ========  ==================================

The summary lines were:

::

    mutant 7: PROVED (smtbmc z3, depth 8, 5 s, sby PASS)
    mutant 90: UNDECIDED (smtbmc z3, depth 4, 1801 s, sby TIMEOUT)
    mutant 90: UNDECIDED (abc pdr, depth 4, 1802 s, sby TIMEOUT)
    mutant 90: UNDECIDED (smtbmc z3, depth 3, 1802 s, sby TIMEOUT)
    mutant 24: PROVED (smtbmc z3, depth 12, 5 s, sby PASS)
    mutant 27: PROVED (smtbmc z3, depth 12, 5 s, sby PASS)
    mutant 31: UNDECIDED (smtbmc z3, depth 8, 1802 s, sby TIMEOUT)
    mutant 20: UNDECIDED (smtbmc z3, depth 8, 1802 s, sby TIMEOUT)
    mutant 31: PROVED (abc pdr, depth 8, 330 s, sby PASS)
    mutant 20: PROVED (abc pdr, depth 8, 314 s, sby PASS)
    mutant 3: COUNTEREXAMPLE (smtbmc z3, depth 24, 4 s, sby FAIL)
    mutant 3: COUNTEREXAMPLE (abc pdr, 25 s, sby FAIL)

Mutant 90 stays undecided. Its basecase passed to depth 4, and the
induction from step 1 gave neither a counterexample nor a proof within
1,800 s. PDR on the same property proved 93 of its 97 assertions one by
one, among them every single-copy invariant of section 6.3 except
``landed_word``, so the counts, the check stage link and the reset sequence
hold from power-up. It did not close ``landed_word``, ``words_apart``,
``loaded_equal`` and the miter's ``data_equal``. Every earlier version of the job failed its
induction on a state that no run reaches, and each was read and answered by
an invariant of section 6.3. The last two were back-to-back offers and a
read pointer inside an entry of an empty FIFO. The gap may therefore be one
more invariant or only solver time, and neither was shown. A job at depth 3
(``MUTANT_90_DEPTH=3``) also reached its limit of 1,800 s in its induction.

6.5 Open Points
---------------

The weaknesses of the third attempt are listed below.

* The ingress is compared only after a fab reset that follows the lnk
  reset. A sequence in which rst_fab_n never acts again after rst_lnk_n is
  not compared, a case that section 6.1 argues no reset sequence of the
  chip produces.
* Mutant 90 stays undecided. The four assertions that PDR did not close may
  be false as well as short of an invariant, since no counterexample and no
  proof was found for them.
* A bounded cover of the mutant 7 job, meant to show a whole flit sent
  under comparison, was stopped at step 49 without reaching it. A whole
  flit needs about 80 steps from power-up, so no trace of this attempt shows
  one, and the job is only as strong as the model of section 1.
* Everything in sections 4 and 5.4 about free neighbour inputs, the
  narrowed comparisons, the data slice and the dropped power-up run still
  applies.

7. Commands
===========

The lead's Makefile takes the include by one line. With it, the jobs run as
below, four at a time, each limited by ``MUTANT_PROOF_TIMEOUT`` (seconds).

::

    make -j4 mutant-proofs MUTANT_PROOF_TIMEOUT=1200
    make mutant-proofs-fault
    make mutant-proof-7

The k-induction jobs of section 5 run as below, each limited by
``MUTANT_INDUCTION_TIMEOUT`` (seconds).

::

    make -j4 mutant-induction MUTANT_INDUCTION_TIMEOUT=1800
    make mutant-induction-fault
    make mutant-induction-31
    make mutant-induction-20 MUTANT_INDUCTION_ENGINE="abc pdr"

The jobs of section 6 run as below. A result file that is newer than its
sources is kept, so a job is run again with another engine only after its
folder ``induction_N`` has been removed.

::

    make mutant-induction-7
    make mutant-induction-90
    make mutant-induction-90 MUTANT_INDUCTION_ENGINE="abc pdr"
    make -j2 mutant-induction-31 mutant-induction-20 MUTANT_INDUCTION_ENGINE="abc pdr"

8. Run M3: Survivors of the Present Draw
========================================

Run M3 took the survivors of the sign-off mutant draw on the RTL of release
1.3 through the jobs of sections 5 and 6, on the working trees of commits
4ad2708 to 609ef12. The jobs of 7, 21, 30 and 3 read the same files in all
of them. The mutant numbers in sections 1 to 7 are those of the earlier
draw.

8.1 Survivors
-------------

The present draw leaves the four survivors below. Each is the change of an
earlier survivor at its present line, and each job keeps the unit, depth
and invariants of that survivor.

======  ============  =======  ===============================================
Mutant  Level         Earlier  Change
======  ============  =======  ===============================================
7       partition     7        ``u_tx_ingress.move`` stuck at 1 in the slot 7
                               enable
21      partition     20       ``u_rx_check.abandoned`` stuck at 0
25      partition     24       ``!sb_in_reset`` stuck at 1 in ``message_new``
30      top, port 0   27       ``credit_margin[6]`` forced to 1 without a
                               CREDIT
======  ============  =======  ===============================================

The patches were made again on the present RTL. That of 25 is new, because
the message check moved to clk_sb and left ``message_new`` with other
neighbours. The site of 7 was confirmed in the partition's mutated netlist
as the enable of the clock gate of slot 7. Mutants 31 and 90 no longer
survive, and their patches and invariants were removed. The fault case
keeps the caught partition mutant 3, whose patch still applies, and its
k-induction job now runs with the invariants of mutant 21.

8.2 Mutant 25
-------------

The first job of 25 failed its basecase at step 1 on the equality of
``seq_lost``. The present RTL clears ``seq_lost`` on a CREDIT in UP, which
release 1.1 did not. In the trace the power-up state holds ``link_up``,
``link_init`` and ``sb_in_reset`` at 1 with a CREDIT toggle pending, so the
mutant clears ``seq_lost`` at the first clk_lnk edge, and the INIT word
loaded at the next clk_sb edge carries the flag into ``sb_tx_msg``. The lnk
reset sets ``seq_lost`` again in both copies, but ``sb_tx_msg`` has no
reset.

After a lnk reset this cannot recur. ``sb_in_reset`` follows ``rst_sb_sync``
one clk_lnk edge later and takes the link down at the next, while the
toggle that ``rst_sb_sync`` resets changes only at the following clk_sb
edge. The credit unit is therefore tied again in the step at which the lnk
reset first acts, as the receive path is (section 5.1), and the equalities
and invariants of section 5.2 hold from that step. No invariant was added
or weakened, and ``seq_lost`` is asserted equal like every register that is
not excepted.

The power-up run that this drops does reach an output. The plain miter of
section 2 for 25 ended with a counterexample at step 10 after 39 s. The
reset pins are pulsed at power-up, clk_sb has one edge, at which both
copies load an INIT word, and then stops in the top's lnk reset, so the
comparison starts after the releases with those words still in
``sb_tx_msg``. They differ in the ``seq_lost`` bit and the check byte, while
``sb_tx_valid`` is 0 in both copies and every other output is equal. An
output value carries no meaning while its valid is 0 (interface
specification, sections 1 and 4.7), which is also the reason why
``fab_rx_data`` is compared only with its valid (section 1.3). A PDR job on
a copy of this miter that compares ``sb_tx_msg`` only while ``sb_tx_valid``
is 1, run once as a check and not kept, found no counterexample and reached
frame 68 at its limit of 1,800 s. Whether a power-up word can also differ
while ``sb_tx_valid`` is 1 is therefore not shown either way.

The same job given the caught partition mutant 4 (``got_credit`` stuck at 1
in the clear of ``seq_lost``) passed its basecase to depth 12 and failed its
induction on the equality of ``seq_lost``, so the second tie does not hide
a difference in that register after the lnk reset.

8.3 Results
-----------

The jobs ran on one core each, at most four at a time, on a shared machine,
with the limit of 1,800 s of the make include.

=========  ============  ======  =====  ========  ==================================
Mutant     Unit          Engine  Depth  Time (s)  Result
=========  ============  ======  =====  ========  ==================================
7          ingress       smtbmc  8      4         PROVED
21         receive path  smtbmc  8      1,801     UNDECIDED, basecase step 7 at limit
21         receive path  PDR     --     205       PROVED
25         credit unit   smtbmc  12     9         PROVED, from the first lnk reset
25         credit unit   PDR     --     39        COUNTEREXAMPLE, step 10 (section 2
                                                  miter, section 8.2)
30         credit unit   smtbmc  12     7         PROVED
3 (fault)  receive path  smtbmc  24     4         COUNTEREXAMPLE, step 3
3 (fault)  receive path  PDR     --     66        COUNTEREXAMPLE, step 13
=========  ============  ======  =====  ========  ==================================

The summary lines were:

::

    mutant 7: PROVED (smtbmc z3, depth 8, 4 s, sby PASS)
    mutant 21: UNDECIDED (smtbmc z3, depth 8, 1801 s, sby TIMEOUT)
    mutant 21: PROVED (abc pdr, depth 8, 205 s, sby PASS)
    mutant 25: PROVED (smtbmc z3, depth 12, 9 s, sby PASS)
    mutant 25: COUNTEREXAMPLE (abc pdr, 39 s, sby FAIL)
    mutant 30: PROVED (smtbmc z3, depth 12, 7 s, sby PASS)
    mutant 3: COUNTEREXAMPLE (smtbmc z3, depth 24, 4 s, sby FAIL)
    mutant 3: COUNTEREXAMPLE (abc pdr, 66 s, sby FAIL)

The smtbmc job of 21 passed its induction after 860 s and was still in
the last step of its basecase at the limit. PDR proves the same property,
basecase included, in 205 s, as it did for 20 in section 6.4.

The k-induction fault job fails at step 3 on the equality of
``verdict_end``, as in section 5.3, and the PDR fault job on the miter of
section 2 fails at step 13 on ``outputs_equal``. Both fault targets ended
with their message of a refuted mutant. The miters hold 29 register pairs
(ingress), 121 (receive path) and 41 (credit unit). The PDR jobs of
section 2 on the plain miters were also started for the four survivors
(``make mutant-proofs`` with a limit of 60 s), which shows that they run on
the present RTL. The jobs of 7, 21 and 30 ended undecided at that limit,
and the job of 25 ended with the counterexample of section 8.2.

8.4 Open Points
---------------

* Mutant 25 is proved from the first lnk reset on. From power-up it is not
  equivalent at the unit's outputs, since ``sb_tx_msg`` can differ while
  ``sb_tx_valid`` is 0, and the check with the valid was undecided
  (section 8.2).
* The bounded cover of mutant 7 (section 6.5) was not repeated.
* The PDR jobs on the plain miters of 7, 21 and 30 ran for 60 s only.
* The equivalence job of mutant 30 was not run on the present RTL.
* Everything in sections 4, 5.4 and 6.5 about free neighbour inputs, the
  narrowed comparisons, the data slice and the dropped power-up run still
  applies.

8.5 Commands
------------

The jobs of this run are started as below. A job of 21 with PDR beside
its smtbmc job needs a build folder of its own (``BUILD=``).

::

    make -j4 mutant-induction
    make mutant-induction-21 MUTANT_INDUCTION_ENGINE="abc pdr"
    make mutant-proofs-fault mutant-induction-fault
