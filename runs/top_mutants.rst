.. ============================================================================
.. top_mutants.rst
.. What signoff's proofs decide for the top's survivors
.. ============================================================================

===========================================================
Run record: the top's mutant survivors and signoff's proofs
===========================================================

1. Purpose
==========

The top's mutant draw is 25 of 30 with 26 needed, and the same five
survivors stand in every whole top run since commit 691beef: numbers 1, 7,
13, 16 and 26 of ``mutants/mutants.csv``. ``signoff help function`` says that
a mutant shown by a proof to change no output is replaced, that this covers
a power-saving enable whose extra loads nothing uses, and that a mutant
still undecided after about a minute is a survivor. ``patience`` is said to
multiply every tool's time-out. This run finds out what the proofs decided
for each survivor, and whether a higher ``patience`` decides them.

2. Set-up
=========

- Working checkout at commit bcf4611 (RTL and bench of release 1.0).
- ``signoff run`` of the top configuration, ``--only mutants -j 8``, with
  ``patience`` set to 1, 4 (as committed) and 16 in copies of the
  configuration outside the repository. The run at 16 went to its end (9 min
  2 s); the run at 1 was stopped once its proof command lines were
  written.
- signoff deletes each mutant's proof netlist (``proofN.blif``) after its
  proof, and the proof logs are empty. The netlists were kept by hard links
  made while the run at 16 went on, then each survivor's proof command line
  (``mutants/proofs/proofN.log.cmd``) was run by hand, once as written and
  once without its CPU limit, on one core each.

3. The proof's time-out does not follow ``patience``
====================================================

Every survivor's proof runs ABC's ``dprove`` under ``prlimit --cpu=20`` at
``patience`` 1, 4 and 16 alike; the proofs that look for set-aside cases
(``spreadN``) run under ``--cpu=52`` at 4 and at 16. No setting of
``patience`` gives the proofs more time, so no setting was kept, and
``patience`` stays at 4.

.. code-block:: text

   patience = 16: cd .../mutants_patience_16/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc
     -c 'read_blif proof1.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr;
     &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The miter of the whole top holds 110,312 latches and 1.47 million AND nodes
(the SRAMs and the clock-gate cells cut out as boxes, every register array
of the RTL mapped to flip-flops). Its reduction by latch and signal
correspondence alone takes 206 to 276 s of CPU, ten times the limit.

4. What each survivor's proof decides
=====================================

The table gives each survivor's result under signoff's limit and without
it. The unbounded proofs were stopped after 45 minutes; the bounded model
check (``bmc3`` on the same miter, one output for each observed point, from
the start of zeros) was stopped after 1,400 s.

======== =========================================== ================ ======================== ==========================
Survivor Change                                      At 20 s CPU      Without the limit        Bounded model check
======== =========================================== ================ ======================== ==========================
1        ``rsic_gold_init.sv:285`` constant bit      killed at 20 s,  undecided at 45 min      not run
         (``remainder_index`` cleared in the wrong   no output        (fraiging done at 485 s)
         engine state)
7        ``rsic_capture.sv:105`` ``armed_q`` of      killed at 20 s   undecided at 45 min      no difference in 25 cycles
         ``u_antenna0`` stuck at 1
13       ``rsic_sequencer.sv:497`` ``wait_count[0]`` killed at 20 s   undecided at 45 min      no difference in 21 cycles
         stuck at 0 in the capture end
16       ``rsic_clock_gate.sv:13`` enable of         killed at 20 s   **not equivalent** after a difference in cycle 0,
         ``u_antenna0`` stuck at 1 at the clock-gate                  266 s, in cycle 0        on the clock gate's pin
         cell's ``ENA``
26       ``rsic_pass_control.sv:383`` reset value of killed at 20 s   undecided at 45 min      no difference in 21 cycles
         ``engine_valid_q`` of ``u_antenna1``
======== =========================================== ================ ======================== ==========================

Under its own limit signoff decides none of the five: each proof is killed
by the CPU limit before its reduction ends, and leaves the mutant a
survivor, as the help says of an undecided proof.

5. The clock-gate enable (survivor 16)
======================================

Given the time, the proof of survivor 16 does not show it equivalent but
different, and in the first cycle:

.. code-block:: text

   Output 0 of miter "proof_proof_miter" was asserted in frame 0. Time =     0.16 sec
   Networks are not equivalent.
   elapse: 8.20 seconds, total: 266.39 seconds

The mutant's netlist differs from the unmutated one in the constant of its
switch alone (``on16``), and that switch drives one gate,
``seen[801] = _133010_ | on16``. ``seen[801]`` is one of nine observed
points of the proof that are not sampled through the registers that observe
the top's outputs; the model reads the kit's clock-gate cell
(``ICGx1_ASAP7_75t_R``, which ``rsic_clock_gate`` instantiates) as a black
box (``mutants/boxes.v``), so its ``ENA`` pin is an output of the proof. A
stuck enable then shows on that pin at once, whatever the gated registers
do. signoff's help says that its proofs keep clock gates aside and that a
power-saving enable whose extra loads nothing uses is replaced; for the kit
cell this design uses, the proof cannot show it, at any time-out. This is a
fault of the tool for this design, and the pending row of the top's draw
says so.

6. Traces for the bench
=======================

No proof and no bounded check found a difference at the top's ports for
survivors 1, 7, 13 and 26, so there is no trace to add to a bench run. The
cycle-by-cycle comparison of the mutated and unmutated netlists over the
twelve bench runs and 40 random sequences (the first attempt in
``tb/pending``) found none either.

7. Result
=========

- The draw stays 25 of 30. No ``--seed``, no ``mutants.keep`` and no change
  of the design was used.
- The pending row of the top's draw starts with ``tool:``: signoff's proof
  time-out does not follow ``patience`` (20 s CPU against a reduction of
  about 250 s), and its proof model observes the clock-gate cell's enable
  pin, so a clock-gate enable mutant is never replaced. The own check
  ``make rules-check`` stands in for the two rules that survivors 16 and 26
  break (Calamine-RSIC Specification, sections 7.2 and 3.3).
- Not done: a proof of survivors 1, 7, 13 and 26 to its end. At 45 minutes
  each, on one core, none had ended.

8. Sixth attempt: the same check again
======================================

The mutant check of the top was run once more at ``patience = 4``, unchanged
(``signoff run signoff/calamine_rsic.toml --only mutants --out
build/signoff/mutants_16d``, signoff 1.6d, on the build of fa45534's
databases, 7 min 9 s). It drew the same 30 and 20 mutants and read:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 425 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors of the draw over all modules are again 1, 7, 13, 16 and 26,
and mutant 0 is again the one proved equivalent and replaced. Every proof
log but the miter's (``proofs/proof.log``) is empty, as before. The row in
``tb/pending`` keeps its ``tool:`` reason.

9. Tried again on the RTL of release 1.2
========================================

The check was run once more, unchanged, on the RTL of f37621b (``signoff
run signoff/calamine_rsic.toml --only mutants -j 4``, signoff 1.6d, 19 min
18 s beside a partition flow):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1158 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors are the five of the gated RTL: ``rsic_gold_init.sv:285``,
``rsic_capture.sv:108`` (``armed_q`` of ``u_antenna0``),
``rsic_beam_power.sv:242`` (``stage2_valid_q`` of ``u_antenna3``),
``rsic_sequencer.sv:497`` and ``rsic_pass_control.sv:421``
(``engine_valid_q`` of ``u_antenna1``); the control draw reads 15 of 20 and
passes. The row in ``tb/pending`` keeps its ``tool:`` reason.
