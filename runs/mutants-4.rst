mutants-4: the draw on RTL revision 3
=====================================

The mutant check drew 30 mutants of every kind and 20 of control logic from RTL revision 3
(commit ``7b842fa``). The first draw, with the bench of bench-8, left six survivors::

    PASS  mutants      2 of 2 items passed, 522 s
    note: survivor 0 (all): rtl/dfe_evac_release.sv:176: u_evacuator.u_release.kept_bitmap[1548] stuck at 0
    note: survivor 3 (all): rtl/dfe_race_tracker.sv:277: u_beat_path.u_tracker.start_hit[4] stuck at 1 ... entry_drop
    note: survivor 11 (all): rtl/dfe_evac_header_writer.sv:101: the arm 'if (hw_grant) begin' is never taken
    note: survivor 18 (all): rtl/dfe_count_queue.sv:81: bit 0 of a constant inverted in 'count == COUNT_W'(entry)'
    note: survivor 96 (control): rtl/dfe_context_table.sv:279: the value after 'release_marker[c] = 1'b1;' stuck at 1
    note: survivor 101 (control): rtl/dfe_lookup.sv:182: '!fi_set[0]' stuck at 1, in the logic of u_lookup.even_entry

Two of them change the ports and got better tests. Survivor 0 loses a line start in the
fourth kept beat-0 copy, so a released destination whose line at or after granule 84 is
dead gets a live count one granule high. The new second test of the slow_ack run
(``kept_recount``) fills all four copies with destinations of one-granule lines and kills the
last line of each, and on a copy of the RTL with the mutation it fails with ``live-count word of
region 3121 reads 0000806e, expected 0000806d``. Survivor 3 never marks race-tracker entry 4
as dropped, so a line cut by an errored beat in that entry is moved with a stale length. The
read_error test now ends with eight sources whose fifth live line is cut by the error beat, so
the cut line meets every entry, and on the mutated copy it fails with ``line 1646:4 at or after
the read error (slot 4) was moved``.

The other four change no output, and each has a k-induction proof in ``formal/`` (``make
proofs``, all seven pass, and ``make proofs-fault``, all seven fail on their faulty copies):

==========  ============================================  ===============================  ======
survivor    change                                        proof                            result
==========  ============================================  ===============================  ======
11          the grant in OWN no longer clears             ``header_writer``                PASS
            ``returned`` in the back writer
18          entry 3 of bank 2's park queue takes the      ``park_queue`` and               PASS
            second push on a pop at count 2, not 3        ``park_rules``
96          an acquire marker on link 1 also counts as    ``context_marker``, the count    PASS
            context 8's release marker                    link in front of the table
101         the lookup's even entry also loads on odd     ``lookup_even``, way macros cut  PASS
            inserts, while every odd insert clears        to free read data
            ``even_valid``
==========  ============================================  ===============================  ======

After the two tests the check reads::

    PASS  coverage     3 of 3 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 635 s

with 99.70% of lines and 99.0% of branches covered, 28 of 30 mutants caught (93%, 3 of them
equivalent and 3 hung) and 18 of 20 control mutants (90%), the survivors being 11, 18, 96 and
101. The proofs ``tracker_gate`` and ``packer_offer`` of mutants-3 cover an earlier draw's
mutants and stay in ``make proofs``. The context_marker proof takes about 5 minutes and its
fault run about 14.
