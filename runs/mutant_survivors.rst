Surviving mutants of the sign-off's draw
========================================

Sign-off's mutant check leaves three of its drawn mutants alive on release
1.4's RTL (``read_tag[3]`` inverted in the host link, ``clear_requests`` stuck
at 0 in the host link's ``write_slot_push``, ``count_first`` set during a
flush in the line match). The verification document gave a written reason for
each, but no check stood behind it. This record covers run
``mutants-4e7bbbb``, which proves each mutant equal to the unchanged RTL at
its unit's ports. The set-up and its rules are described in the verification
document (Surviving mutants). Both targets ran at commit 4e7bbbb, each on one
thread, beside each other. That commit holds the same RTL, proof files and
targets as commit 4896e04, which is the same change placed on a later main.

The commands were these::

   make mutant-proofs
   make mutant-proofs-selftest

Results
-------

::

   clock rules, task proof: PASS, expected PASS
   mutant_read_tag_toggle (mps_host_link): PASS in 7.9 s (19 s in all), equivalent as required
   mutant_write_slot_push (mps_host_link): PASS in 309.8 s (311 s in all), engine_0 (smtbmc yices) decided, equivalent as required
   mutant_count_first_flush (mps_line_match): PASS in 811.7 s (833 s in all), equivalent as required
   mutant proofs: 3 passed, 0 failed

   clock rules, task unheld: FAIL, expected FAIL
   clock rules, task loose_phase0: FAIL, expected FAIL
   clock rules, task loose_jump: FAIL, expected FAIL
   mutant_read_tag_stored (mps_host_link): FAIL in 10.5 s (22 s in all), counterexample in frame 6, refused as required
   mutant_write_slot_never (mps_host_link): FAIL in 78.2 s (80 s in all), engine_0 (smtbmc yices) decided, miter.\register_pairs.assert failed in step 2, refused as required
   mutant_count_first_stuck (mps_line_match): FAIL in 125.0 s (152 s in all), counterexample in frame 2, refused as required
   mutant proofs self-test, each visible change refused: 3 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - mutant
     - method
     - outcome
     - time (s)
   * - ``read_tag[3]`` inverted
     - pdr
     - equivalent
     - 19
   * - ``write_slot_push`` without the clear
     - k-induction, two steps, with the write slot lemma
     - equivalent
     - 311
   * - ``count_first`` set during a flush
     - pdr
     - equivalent
     - 833
   * - control ``read_tag_stored``
     - pdr
     - refused, frame 6
     - 22
   * - control ``write_slot_never``
     - k-induction with the lemma
     - refused, register equality in step 2
     - 80
   * - control ``count_first_stuck``
     - pdr
     - refused, frame 2
     - 152

The write slot set-up refuses its control through the equality of the other
registers, before any port differs. The same control with the port
assertions alone (``scripts/mutant_proof.py`` without ``--lemma`` and
``--equal-registers``) was refused by pdr in frame 8 after 161 s, so the ports
do see it.

Repeat on the merged tree
-------------------------

``make mutant-proofs`` and ``make mutant-proofs-selftest`` ran again on the
main tree at the merge commit 73e8eb2 (run ``mutants-73e8eb2``), one proof
after another, beside layout runs:

::

   clock rules, task proof: PASS, expected PASS
   mutant_read_tag_toggle (mps_host_link): PASS in 6.7 s (17 s in all), equivalent as required
   mutant_write_slot_push (mps_host_link): PASS in 330.5 s (332 s in all), engine_0 (smtbmc yices) decided, equivalent as required
   mutant_count_first_flush (mps_line_match): PASS in 862.4 s (889 s in all), equivalent as required
   mutant proofs: 3 passed, 0 failed
   mutant_read_tag_stored (mps_host_link): FAIL in 10.0 s (20 s in all), counterexample in frame 6, refused as required
   mutant_write_slot_never (mps_host_link): FAIL in 44.8 s (46 s in all), engine_0 (smtbmc yices) decided
   mutant_count_first_stuck (mps_line_match): FAIL in 99.4 s (125 s in all), counterexample in frame 2, refused as required
   mutant proofs self-test, each visible change refused: 3 passed, 0 failed

Earlier set-ups
---------------

The first set-up started both copies with every register at 0. That is not the
state of a block after power-up, so the proofs now start both copies in the
same unknown state. Two faults of the first script were found on the way and
fixed. New nets were numbered from the named nets only, so they could collide
with unnamed ones. A register with an enable kept its raw start value, not the
one shown in the first cycle.

pdr did not decide the write slot mutant within 900 s from the zero start,
nor within 1,800 s from the unknown start. With the lemma it stayed undecided
after 1,200 s, and with the lemma and the register equality after 600 s.
These three runs came before the fix of registers with an enable. k-induction
over two steps proves the miter with the lemma and the register equality in
about 310 s, and that is the set-up of ``make mutant-proofs``. The read wait
count mutant took 160 s from the zero start and 833 s from the unknown start.

Not covered
-----------

* The proofs cover the RTL only.
* The read wait count proof and the write slot proof are too long for CI.
  Only ``make clock-rules-proof`` and the read tag proof take under a minute.

Proofs on release 1.6's RTL
---------------------------

The mends of release 1.6 changed ``mps_host_link`` (the gated readies) and
left ``mps_line_match`` as it was, and the sign-off's draw on the new RTL
(run ``signoff-1ee40fa``) left the same three survivors at new line numbers.
``make mutant-proofs`` on commit be942e0, whose RTL is 1ee40fa's, proved all
three again: the clock unit's rules and the read tag toggle within seconds,
``write_slot_push`` in 215 s and ``count_first_flush`` in 720 s, each
equivalent as required. The self-test of the proofs was not rerun. The
fourth survivor of that draw is seen at the ports and is killed by the aged
wait test (verification page, Surviving mutants).
